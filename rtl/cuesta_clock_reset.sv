// Clocks and resets

module cuesta_clock_reset (
  input  logic fe_clk,
  input  logic ref_clk,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic ahb_hresetn,
  input  logic mode_select,
  output logic fe_clk_tree,
  output logic ref_clk_tree,
  output logic hclk_tree,
  output logic core_clk,
  output logic fe_rst_n,
  output logic core_rst_n,
  output logic hclk_core_rst_n,
  output logic hclk_bus_rst_n,
  output logic core_source
);

  // Core clock
  cuesta_core_clock_mux u_core_mux (
    .fe_clk     (fe_clk),
    .ref_clk    (ref_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .mode_select(mode_select),
    .core_clk   (core_clk),
    .core_source(core_source)
  );

  // Source clock trees
  cuesta_clock_test_mux u_fe_test_mux (
    .clk_func (fe_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (fe_clk_tree)
  );

  cuesta_clock_test_mux u_ref_test_mux (
    .clk_func (ref_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (ref_clk_tree)
  );

  cuesta_clock_test_mux u_hclk_test_mux (
    .clk_func (hclk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (hclk_tree)
  );

  // Domain resets
  cuesta_reset_sync u_fe_reset_sync (
    .clk      (fe_clk_tree),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(fe_rst_n)
  );

  cuesta_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  cuesta_reset_sync u_hclk_core_reset_sync (
    .clk      (hclk_tree),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(hclk_core_rst_n)
  );

  cuesta_reset_sync u_hclk_bus_reset_sync (
    .clk      (hclk_tree),
    .rst_n    (ahb_hresetn),
    .test_mode(test_mode),
    .rst_n_out(hclk_bus_rst_n)
  );

endmodule
