bind ICGx1_ASAP7_75t_R jtf_gate_probe u_gate_probe (.gated_clock(GCLK));
