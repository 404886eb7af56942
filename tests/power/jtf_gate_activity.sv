`timescale 1ns/1ps
package jtf_activity_pkg;

  string paths[$];
  bit pulsed[$];
  bit tested[$];
  longint pulse_cycles[$];
  longint test_cycles[$];

  function automatic int register_gate(string path);
    paths.push_back(path);
    pulsed.push_back(1'b0);
    tested.push_back(1'b0);
    pulse_cycles.push_back(0);
    test_cycles.push_back(0);
    return paths.size() - 1;
  endfunction

endpackage

// PROBES
module jtf_activity_probe (
  input wire gated_clk,
  input wire test_enable
);

  int gate = -1;

  initial gate = jtf_activity_pkg::register_gate($sformatf("%m"));

  always @(posedge gated_clk)
    if (gate >= 0) begin
      jtf_activity_pkg::pulsed[gate] = 1'b1;
      if (test_enable !== 1'b0)
        jtf_activity_pkg::tested[gate] = 1'b1;
    end

endmodule

// WINDOW
// The window is every clk cycle in which the sequencer is out of IDLE, the cycles that
// RUN_CYCLES counts. A cycle is judged at its falling edge, by which time the gated clocks
// of its rising edge have pulsed. The figures are printed when the window closes, so that
// they stand ahead of the bench's verdict.
module jtf_activity_window (
  input wire clk,
  input wire active
);

  longint cycles = 0;
  realtime opened_ns = 0;
  bit was_active = 1'b0;

  always @(negedge clk) begin
    if (active === 1'b1) begin
      if (!was_active)
        opened_ns = $realtime;
      cycles++;
      foreach (jtf_activity_pkg::paths[i]) begin
        if (jtf_activity_pkg::pulsed[i])
          jtf_activity_pkg::pulse_cycles[i]++;
        if (jtf_activity_pkg::tested[i])
          jtf_activity_pkg::test_cycles[i]++;
      end
    end else if (was_active) begin
      $display("gate activity: %0d gates, window of %0d cycles from %0.1f ns to %0.1f ns",
               jtf_activity_pkg::paths.size(), cycles, opened_ns, $realtime);
      foreach (jtf_activity_pkg::paths[i])
        $display("gate activity %s %0d %0d", jtf_activity_pkg::paths[i], jtf_activity_pkg::pulse_cycles[i],
                 jtf_activity_pkg::test_cycles[i]);
    end
    foreach (jtf_activity_pkg::paths[i]) begin
      jtf_activity_pkg::pulsed[i] = 1'b0;
      jtf_activity_pkg::tested[i] = 1'b0;
    end
    was_active = active === 1'b1;
  end

endmodule

bind jtf_clock_gate jtf_activity_probe u_activity_probe (.gated_clk(gated_clk), .test_enable(test_enable));
bind jtf_seq jtf_activity_window u_activity_window (.clk(clk), .active(state != IDLE));
