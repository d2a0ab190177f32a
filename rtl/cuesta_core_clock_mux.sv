// Glitch-free core clock mux

module cuesta_core_clock_mux (
  input  logic fe_clk,
  input  logic ref_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic mode_select,
  output logic core_clk,
  output logic core_source
);

  logic fe_run;
  logic fe_mode;
  logic fe_ack;
  logic fe_grant;
  logic fe_enable;

  logic ref_run;
  logic ref_mode;
  logic ref_grant;
  logic ref_ack;
  logic ref_enable;

  logic fe_ctl_clk;
  logic ref_ctl_clk;

  logic fe_gated_n;
  logic ref_gated_n;
  logic merged_clk;

  // Control clocks
  // The control flops below sit in the scan chains, so in test mode they run on scan_clk like every other scan
  // flop, and shift needs no pulse on fe_clk or ref_clk, which may then run free or stand still. The gates that
  // pass the sources to core_clk keep the raw pins: in test mode their output is deselected by u_test_mux.
  cuesta_clock_test_mux u_fe_ctl_mux (
    .clk_func (fe_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (fe_ctl_clk)
  );

  cuesta_clock_test_mux u_ref_ctl_mux (
    .clk_func (ref_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (ref_ctl_clk)
  );

  // The enables are cleared through their D inputs, never by an asynchronous reset, because an enable that falls
  // while its source is high would cut the pulse short. For the same reason rst_n is synchronized into each source
  // domain like any other control, and these synchronizers have no reset of their own.

  // Synchronize into fe_clk
  cuesta_sync u_fe_run_sync (
    .clk  (fe_ctl_clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (fe_run)
  );

  cuesta_sync u_fe_mode_sync (
    .clk  (fe_ctl_clk),
    .rst_n(1'b1),
    .d    (mode_select),
    .q    (fe_mode)
  );

  cuesta_sync u_fe_ack_sync (
    .clk  (fe_ctl_clk),
    .rst_n(1'b1),
    .d    (ref_ack),
    .q    (fe_ack)
  );

  // Hand the clock over to ref_clk
  // The grant and ref_ack form a four-phase handshake, so the enables stay exclusive even when MODE changes again
  // before a change-over has finished. The grant rises only after fe_enable has fallen, and falls only once ref_clk
  // has acknowledged it. fe_enable then waits for the acknowledge to fall, which follows the fall of ref_enable.
  always_ff @(posedge fe_ctl_clk) begin
    if (!fe_run) begin
      fe_grant <= 1'b0;
    end else if (fe_grant) begin
      fe_grant <= fe_mode || !fe_ack;
    end else begin
      fe_grant <= fe_mode && !fe_enable && !fe_ack;
    end
  end

  // Enable fe_clk while it is low
  always_ff @(negedge fe_ctl_clk) begin
    fe_enable <= fe_run && !fe_mode && !fe_grant && !fe_ack;
  end

  // Synchronize into ref_clk
  cuesta_sync u_ref_run_sync (
    .clk  (ref_ctl_clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (ref_run)
  );

  cuesta_sync u_ref_mode_sync (
    .clk  (ref_ctl_clk),
    .rst_n(1'b1),
    .d    (mode_select),
    .q    (ref_mode)
  );

  cuesta_sync u_ref_grant_sync (
    .clk  (ref_ctl_clk),
    .rst_n(1'b1),
    .d    (fe_grant),
    .q    (ref_grant)
  );

  // Acknowledge the grant until ref_clk is disabled
  always_ff @(posedge ref_ctl_clk) begin
    ref_ack <= ref_enable || ref_grant;
  end

  // Enable ref_clk while it is low
  always_ff @(negedge ref_ctl_clk) begin
    ref_enable <= ref_run && ref_mode && ref_grant && ref_ack;
  end

  // Gate and merge the sources
  // Two levels of NAND gates form the AND-OR, because an and2 and an or2 in series cost a quarter of a nanosecond
  // more of the core tree's insertion delay at the slow corner.
  sg13g2_nand2_2 u_gate_fe (
    .A(fe_clk),
    .B(fe_enable),
    .Y(fe_gated_n)
  );

  sg13g2_nand2_2 u_gate_ref (
    .A(ref_clk),
    .B(ref_enable),
    .Y(ref_gated_n)
  );

  sg13g2_nand2_2 u_merge (
    .A(fe_gated_n),
    .B(ref_gated_n),
    .Y(merged_clk)
  );

  // Select scan_clk in test mode
  cuesta_clock_test_mux u_test_mux (
    .clk_func (merged_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clk)
  );

  assign core_source = ref_enable;

endmodule
