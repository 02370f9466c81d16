r13: the failed CI run, CI time, the command's ir rows again, the top's release run
===================================================================================

r13 changes no design file and no layout script: the layouts are r12's (commit ed460df), rebuilt
from an empty build/ in the CI runs below with the same final netlists (sha256 837453248b9e for
the partition, 0d969e88add6 for the top). It covers the CI run that failed on r12's landing, the
time that CI takes, the command's ir rows tried again, and the top's ``--release`` run that r12
did not make.

The CI run of r12's landing
---------------------------

CI on commit 7a57c28 ended with exit 2 after 5,584 s. The top's equivalence proof gave no
answer::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the
  reset, which may be rst_tck_n=0 ...
  equiv-csx_top  build/csx_top/final.v  0d969e88add6  INCONCLUSIVE  2  635.8 s wall  2357.4 s cpu
  equiv-csx_top: exit 2, expected 0

This is the netlist and job that r12 proved in 37.8 s, after one run without an answer (691.8 s).

Diagnosis. Runs of that job on that netlist, each in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Runs
     - Conditions
     - Proved (exit 0)
     - No answer (exit 2)
   * - 2, one after the other
     - 14 busy processes beside them
     - 2 (51 s each)
     - 0
   * - 6, side by side
     - nothing else
     - 2 (49 and 50 s)
     - 4 (639 to 707 s)
   * - 2, side by side, ``threads: 1``
     - one sign-off run beside them
     - 0
     - 2 (647 and 675 s)
   * - 6 + 6 + 6, side by side, with a kept certificate as ``hints``
     - nothing else; then one sign-off run beside them
     - 6 (38 to 42 s); then 0
     - 0; then 6 (all stopped after 720 s, none had ended)

The report of every one of these runs says ``hints: none``: a kept certificate folder is not read
as a hint, so the first six hinted proofs were the search's own, and the outcome of a search on
this netlist is a matter of the threads' race, whatever the load. A job that names the reset
(``reset: {rst_tck_n: 0, ...}``), as the message suggests, would claim less (only the states after
a reset), and was not tried.

Fix (tools/equiv.mk, tools/README.rst). ``eqcheck --keep DIR`` keeps the certificate of a passing
search, and ``--check DIR`` replays it against the job's netlists with no search; the Lean checker
then accepts or refuses it. ``make equiv-cert-csx_top`` makes the certificate (up to three
searches, until one passes: on r12's netlist the first ended without an answer and the second
proved it in 46 s) and packs it into tools/equiv/csx_top.cert.tar.xz (2.3 MB), with the netlist
and reference it was made from in csx_top.cert.sha256. ``equiv-csx_top`` replays it; a refused
certificate starts a search as before. Figures:

- the replay, four side by side: all four proved, 6.0 to 6.9 s;
- ``make equiv-csx_top``: ``equiv-csx_top/certificate ... EQUIVALENT 0 6.7 s``;
- ``make equiv-cert-fault`` (the top's netlist with one XOR2 changed to XNOR2, the certificate
  replayed): ``INCONCLUSIVE (exit 2): no-proof the Lean checker did not accept what the prover
  wrote``, 2.8 s, which the target expects;
- in the CI replica below: ``equiv-csx_top/certificate ... EQUIVALENT 0 4.5 s``.

The certificate holds for this netlist alone; a changed top netlist needs ``make
equiv-cert-csx_top`` again, or each CI run pays for a search that can end without an answer.

CI time
-------

The failed CI run took 5,584 s (93 minutes), against 2,902 s at r11's landing. A replica of CI
(a fresh clone, an empty HOME and build/, ``.ci/run``, nothing else on the machine) showed the
first cause within a minute: ``make -j 2 ci-function ci-layout`` ran two function targets (the
partition's design run, then the mutants) and no layout. Make starts the goals' jobs in the order
in which it walks them, so the layout half, listed second, waited until all but one of the
function half's ten targets had started.

Fix 1 (commit 718b1c1). ``make -j 3 ci-layout ci-function``: the layout half takes a slot at once.
Replica of that commit: passed in 4,491 s (74.9 minutes).

.. list-table::
   :header-rows: 1

   * - Part (replica of 718b1c1)
     - Start to end
     - Minutes
   * - make layout, both levels to GDS
     - 06:38:50 to 06:55
     - 16
   * - function half (mutants 393 s and 901 s, coverage 151 s and 320 s, design, benches)
     - 06:38:50 to about 07:05
     - about 26, beside the layout
   * - sign-off's layout checks at -j 4, both levels side by side
     - 06:55 to 07:48
     - 53
   * - the rest of the layout checks
     - to 07:53
     - 5

In the sign-off layout runs the nine timing sessions of each level came first, then the
single-threaded constraint audits (func and shift together, 07:13 to 07:27 at the top, then bist
to about 07:40). A run of the partition's audit checks alone at -j 3 waited for the same nine
sessions (3 at a time, 07:56 to 08:10) before its first audit, so splitting the run would only
repeat the sessions.

Fix 2 (commit f1d6a40). Each level's sign-off layout run at -j 7, so that the nine sessions take
two rounds and the three audits run at once, and the layout checks at -j 3. Replica of that
commit (started alone, 09:04): passed in 3,208 s (53.5 minutes). make layout took 15 minutes; the
two sign-off layout runs then ran about 38 minutes, with each level's three audits side by side
(the partition's shift audit, the last to end, 19 minutes); the own checks, equivalence
(``equiv-csx_top/certificate`` proved again) and simulations ran in the third slot beside them.
Memory peaked at 32 GB of 47. CI stays over its 30-minute aim: the audits alone, which are
sign-off's and single-threaded, take about 20 minutes after 15 minutes of layout.

The command's ir rows, tried again
----------------------------------

``signoff run signoff/csx_top.toml --only power,ir`` (sign-off 1.6d) on r12's layouts, with the
partition's whole run in place (``note: each csx_part counts with the 92.47 mW of its own run``)::

  fail drop/VDD: 2.303 % (at most 1.9), 14.5 mV at u_part1 (242.805, 156.417)
  fail drop/VSS: 2.7678 % (at most 1.9), 17.4 mV at u_part1 (242.805, 156.033)
  figures: power_mw=433.58

The same figures and the same node (the centre of u_part1's outline) as in r12, so the rows stay
open as ``tool:`` rows and check-ir-pins stands in (1.86% and 1.85%, r12).

The partitions' timing views
----------------------------

The command's closing notes now say that a partition's timing view must be written in a session
of its own for each corner, since with several corners loaded the fast view gets the slow delays.
flow/flow.mk already writes each corner's view (SS, TT, FF) in its own layout-tool session
(flow/lib/views.tcl, constraints read without the driving cell), and handoff/handoff.mk does the
same for the hand-off views. Read off r12's views: the first clock-to-output entry of the
partition's view is 295.4 ps at SS, 231.2 ps at TT and 196.3 ps at FF, so the fast view carries
fast delays. Nothing was changed.

The top's release run
---------------------

``signoff run signoff/csx_top.toml -j 8 --release`` on r12's layouts (commit ed460df; the
partition's whole run of r12 in place, which gave SIGNOFF PASS under the release bars), 4,020 s::

  PASS  slack        63 of 63 items passed, 705 s
  PASS  clocks       30 of 30 items passed, 1596 s
  FAIL  ir           0 of 2 items passed, 1696 s
          fail drop/VDD: 2.303 % (at most 1.9), 14.5 mV at u_part1 (242.805, 156.417) [open: tool: ...]
          fail drop/VSS: 2.7678 % (at most 1.9), 17.4 mV at u_part1 (242.805, 156.033) [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 2647 s
  PASS  drc          3 of 3 items passed, 4002 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=433.58 period_ns=0.709 setup_slack_ns=0 hold_slack_ns=0.001469 ...
  SIGNOFF FAIL csx_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna,
  rebuilt, faults

Every check but ir passes under the release bars, and the figures match r12's record (17 of 17).
The release bars fail an open item, so the two ``tool:`` rows make the verdict FAIL, as in r11.
The top is not signed off, and so neither is the block.
