package jtf_tb_log_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  typedef struct {
    longint time_ps;
    int bank;
    int address;
    bit write;
    logic [38:0] data;
  } access_t;

  access_t accesses[$];
  string bank_paths[32];
  int bank_instances = 0;
  bit bank_name_clash = 0;

  // The bank number is the last index in brackets of the instance path
  // (gen_bank[12]), else its last number, so the bench needs nothing from
  // inside the design.
  function automatic int bank_of_path(string path);
    int bracketed = -1;
    int last = -1;
    int value = -1;
    for (int i = 0; i <= path.len(); i++) begin
      if (i < path.len() && path[i] >= "0" && path[i] <= "9") begin
        value = (value < 0 ? 0 : value * 10) + int'(path[i] - "0");
      end else begin
        if (value >= 0) begin
          last = value;
          if (i < path.len() && path[i] == "]")
            bracketed = value;
        end
        value = -1;
      end
    end
    return bracketed >= 0 ? bracketed : last;
  endfunction

  function automatic int register_bank(string path);
    int bank = bank_of_path(path);
    bank_instances++;
    if (bank < 0 || bank > 31 || bank_paths[bank] != "")
      bank_name_clash = 1;
    else
      bank_paths[bank] = path;
    return bank;
  endfunction

  // Time in picoseconds, from the package's own time unit
  function automatic longint now_ps();
    return $time;
  endfunction

  function automatic void log_access(longint time_ps, int bank, int address, bit write, logic [38:0] data);
    access_t entry;
    entry.time_ps = time_ps;
    entry.bank = bank;
    entry.address = address;
    entry.write = write;
    entry.data = data;
    accesses.push_back(entry);
  endfunction

endpackage
