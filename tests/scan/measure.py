import argparse
import resource
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    start = time.monotonic()
    with open(arguments.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - start
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    line = f"elapsed {elapsed:.1f} s, peak memory {peak_mb:.0f} MB, exit {result.returncode}"
    with open(arguments.record, "w") as record:
        record.write(line + "\n")
    print(f"{arguments.log}: {line}")
    if result.returncode != 0:
        with open(arguments.log) as log:
            sys.stdout.writelines(log.readlines()[-20:])
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
