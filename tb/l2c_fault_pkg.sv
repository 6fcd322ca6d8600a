package l2c_fault_pkg;

  // A model applies a fault when its instance path holds both scope strings.
  typedef struct {
    bit enable;
    string scope_bank;   // for example "u_bank2"
    string scope_macro;  // for example "tag1", "state" or "vb_hi"
    int unsigned address;
    int unsigned bit_index;
    bit stuck_value;
    int reads_left;      // -1 stuck for good, else the number of faulty reads
  } fault_t;

  fault_t faults[2];

  function automatic bit path_matches(string path, string scope);
    int length = scope.len();
    if (length == 0)
      return 1;
    for (int i = 0; i + length <= path.len(); i++)
      if (path.substr(i, i + length - 1) == scope)
        return 1;
    return 0;
  endfunction

  function automatic bit selected(int index, string path);
    return faults[index].enable
        && path_matches(path, faults[index].scope_bank)
        && path_matches(path, faults[index].scope_macro);
  endfunction

  function automatic void clear_all();
    foreach (faults[i])
      faults[i].enable = 0;
  endfunction

endpackage
