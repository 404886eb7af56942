`timescale 1ns/1ps
package jtf_gate_log_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  typedef struct {
    longint time_ps;
    int column;
    int kind;                     // 0 port, 1 SRAM, 2 station clock; 3 access, 4 read
    int number;                   // the gate cell that rose, or -1 for an access
  } event_t;

  event_t events[$];
  int gate_cells = 0;
  int column_gates[8][3];
  int cell_column[$];
  int cell_kind[$];
  string cell_path[$];
  int banks = 0;

  function automatic int find_text(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text)
        return i;
    return -1;
  endfunction

  // the cell's number among the column clock gates and their copies, or -1 for another gate
  function automatic int register_gate(string path);
    int at = find_text(path, "gen_column[");
    int column = 0;
    int kind = -1;
    gate_cells++;
    if (at < 0)
      return -1;
    for (int i = at + 11; i < path.len() && path[i] >= "0" && path[i] <= "9"; i++)
      column = 10 * column + int'(path[i] - "0");
    if (find_text(path, "u_port_gate.") >= 0)
      kind = 0;
    else if (find_text(path, "u_sram_gate.") >= 0)
      kind = 1;
    else if (find_text(path, "u_station_gate.") >= 0)
      kind = 2;
    if (column > 7 || kind < 0)
      return -1;
    column_gates[column][kind]++;
    cell_column.push_back(column);
    cell_kind.push_back(kind);
    cell_path.push_back(path);
    return cell_column.size() - 1;
  endfunction

  function automatic longint now_ps();
    return $time;
  endfunction

  function automatic void log_event(int column, int kind, int number);
    event_t entry;
    entry.time_ps = now_ps();
    entry.column = column;
    entry.kind = kind;
    entry.number = number;
    events.push_back(entry);
  endfunction

endpackage

// PROBES
module jtf_gate_probe (
  input wire gated_clock
);

  int gate;

  initial gate = jtf_gate_log_pkg::register_gate($sformatf("%m"));

  always @(posedge gated_clock)
    if (gate >= 0)
      jtf_gate_log_pkg::log_event(jtf_gate_log_pkg::cell_column[gate], jtf_gate_log_pkg::cell_kind[gate], gate);

endmodule

// Samples the pins as the SRAM model does, on the macro's own clock
module jtf_sram_probe (
  input wire clk,
  input wire ce_in,
  input wire we_in
);

  int column;

  initial begin
    column = jtf_tb_log_pkg::bank_of_path($sformatf("%m")) / 4;
    jtf_gate_log_pkg::banks++;
  end

  always @(posedge clk)
    if (ce_in === 1'b1) begin
      jtf_gate_log_pkg::log_event(column, 3, -1);
      if (we_in === 1'b0)
        jtf_gate_log_pkg::log_event(column, 4, -1);
    end

endmodule

// CHECK
// A column's port clock must rise exactly in the cycle before an access of one
// of its banks, its SRAM clock in the cycle of the access, and its station
// clock in the three cycles after a read, which carry the data to the band
// register. A gate and each copy of it that the layout made are judged alone. A gate that opens in any other cycle costs only power, so no port
// of the design shows it. Either reset opens every gate through the main
// domain's reset, so the check rests from a reset until four APB cycles and
// eight main cycles after its end.
module jtf_gate_monitor (
  input wire clk,
  input wire pclk,
  input wire rst_n,
  input wire presetn,
  input wire checks_on
);

  localparam int COLUMNS = 8;
  localparam string CLOCK_NAMES [3] = '{"port", "SRAM", "station"};
  localparam string RULES [3] = '{"an access of the column in the next cycle", "an access of the column in that cycle",
                                  "a read of the column in the three cycles before"};

  longint period_ps = 800;
  real period_ns = 0.8;
  logic [COLUMNS-1:0] seen [longint];       // key: 8 * cycle + kind
  bit rose [longint];                       // key: 4096 * cycle + gate cell number
  int pclk_rest = 4;
  int clk_rest = 8;
  longint cycles_checked = 0;
  longint cycles_at_rest = 0;
  int mismatches = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    #1;
    if (jtf_gate_log_pkg::banks != 4 * COLUMNS)
      $error("clock gates: %0d SRAM probes, expected %0d", jtf_gate_log_pkg::banks, 4 * COLUMNS);
    for (int column = 0; column < COLUMNS; column++)
      for (int kind = 0; kind < 3; kind++)
        if (jtf_gate_log_pkg::column_gates[column][kind] < 1)
          $error("clock gates: %0d %s clock gates of column %0d among %0d gate cells",
                 jtf_gate_log_pkg::column_gates[column][kind], CLOCK_NAMES[kind], column,
                 jtf_gate_log_pkg::gate_cells);
  end

  function automatic logic [COLUMNS-1:0] columns(longint cycle, int kind);
    longint key = 8 * cycle + kind;
    return seen.exists(key) ? seen[key] : '0;
  endfunction

  always @(posedge pclk)
    if (!rst_n || !presetn)
      pclk_rest = 4;
    else if (pclk_rest > 0)
      pclk_rest--;

  always @(posedge clk)
    if (!checks_on || !rst_n || !presetn || pclk_rest > 0)
      clk_rest = 8;
    else if (clk_rest > 0)
      clk_rest--;

  // The falling edge judges the cycle before the last rising edge, whose
  // accesses are then logged.
  always @(negedge clk) begin
    longint judged = jtf_gate_log_pkg::now_ps() / period_ps - 2;
    logic [COLUMNS-1:0] expected [3];
    while (jtf_gate_log_pkg::events.size() > 0) begin
      jtf_gate_log_pkg::event_t entry = jtf_gate_log_pkg::events.pop_front();
      longint key = 8 * (entry.time_ps / period_ps) + entry.kind;
      if (entry.number >= 0)
        rose[4096 * (entry.time_ps / period_ps) + entry.number] = 1'b1;
      else
        seen[key] = (seen.exists(key) ? seen[key] : '0) | (COLUMNS'(1) << entry.column);
    end
    expected[0] = columns(judged + 1, 3);
    expected[1] = columns(judged, 3);
    expected[2] = columns(judged - 1, 4) | columns(judged - 2, 4) | columns(judged - 3, 4);
    if (clk_rest == 0) begin
      for (int number = 0; number < jtf_gate_log_pkg::cell_column.size(); number++) begin
        int column = jtf_gate_log_pkg::cell_column[number];
        int kind = jtf_gate_log_pkg::cell_kind[number];
        bit pulsed = rose.exists(4096 * judged + number);
        if (pulsed != expected[kind][column]) begin
          mismatches++;
          if (mismatches <= 20)
            $error("clock gates: column %0d %s clock %s in cycle %0d %s %s (%s)", column, CLOCK_NAMES[kind],
                   pulsed ? "rose" : "stayed low", judged, pulsed ? "without" : "despite", RULES[kind],
                   jtf_gate_log_pkg::cell_path[number]);
        end
      end
      cycles_checked++;
    end else begin
      cycles_at_rest++;
    end
    for (int kind = 0; kind < 5; kind++)
      seen.delete(8 * (judged - 3) + kind);
    for (int number = 0; number < jtf_gate_log_pkg::cell_column.size(); number++)
      rose.delete(4096 * (judged - 3) + number);
  end

  final begin
    $display("clock gates: %0d gate cells judged, among them %0d copies", jtf_gate_log_pkg::cell_column.size(),
             jtf_gate_log_pkg::cell_column.size() - 3 * COLUMNS);
    $display("clock gates: %0d cycles checked, %0d at rest, %0d mismatches", cycles_checked, cycles_at_rest,
             mismatches);
  end

endmodule

bind fakeram7_2048x39 jtf_sram_probe u_sram_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind jtf_tb jtf_gate_monitor u_gate_monitor (.clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn),
                                            .checks_on(checks_on));
