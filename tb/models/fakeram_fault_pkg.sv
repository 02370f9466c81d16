// Stuck cell in the 256x128 SRAM model, set by a testbench at run time.
package fakeram_fault_pkg;

  // FAULT SETTING
  bit    enable   = 1'b0;
  string sram     = "";       // end of the macro's instance path, empty for every macro
  int    address  = -1;       // word, -1 for every word
  int    position = 0;        // bit of the word
  bit    value    = 1'b0;

  // A flat netlist's instance names are escaped. A simulator that prints them in %m with their
  // backslash and trailing space still matches, because both are dropped before the compare.
  function automatic string plain(input string path);
    string result = "";
    for (int c = 0; c < path.len(); c++) begin
      if (path[c] != "\\" && path[c] != " ") begin
        result = {result, path.substr(c, c)};
      end
    end
    return result;
  endfunction

  function automatic bit selects(input string path, input int word);
    string name;
    if (!enable || (address >= 0 && address != word)) begin
      return 1'b0;
    end
    name = plain(path);
    return sram.len() == 0
        || (name.len() >= sram.len() && name.substr(name.len() - sram.len(), name.len() - 1) == sram);
  endfunction

endpackage
