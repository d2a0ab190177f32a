// CUESTA-JTA top

module cuesta_jta #(
  parameter int MULTIPLIERS = 24
) (
  input  logic         fe_clk,
  input  logic [39:0]  sym_data,
  input  logic [7:0]   sym_phase,
  input  logic         sym_first,
  input  logic         sym_valid,
  output logic         sym_ready,

  input  logic         ref_clk,
  input  logic [256:0] pt_in,
  output logic [256:0] pt_out,

  input  logic         hclk,
  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         rst_n,
  input  logic         ahb_hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic fe_clk_tree;
  logic ref_clk_tree;
  logic hclk_tree;
  logic core_clk;
  logic fe_rst_n;
  logic core_rst_n;
  logic hclk_core_rst_n;
  logic hclk_bus_rst_n;
  logic core_source;

  // Register controls
  logic mode_select;
  logic code_select;

  // FIFO to decoder
  logic        beat_valid;
  logic        beat_ready;
  logic [39:0] beat_data;
  logic [7:0]  beat_phase;
  logic        beat_first;
  logic        beat_code;

  // Decoder to bins
  logic       hold;
  logic       idle;
  logic       upd_valid;
  logic       upd_ready;
  logic [5:0] upd_bin;
  logic [4:0] upd_counter;
  logic       upd_last;
  logic       core_ready;

  // AHB slave to bins
  logic        op_req_toggle;
  logic        op_write;
  logic [5:0]  op_bin;
  logic [4:0]  op_counter;
  logic [31:0] op_wdata;
  logic        op_ack_toggle;
  logic [31:0] op_rdata;
  logic        clear_req_toggle;
  logic        clear_ack_toggle;
  logic [31:0] cw_count_gray;

  // Scan chain ends, reconnected by scan stitching
  logic [7:0] scan_tail;

  cuesta_clock_reset u_clock_reset (
    .fe_clk         (fe_clk),
    .ref_clk        (ref_clk),
    .hclk           (hclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .ahb_hresetn    (ahb_hresetn),
    .mode_select    (mode_select),
    .fe_clk_tree    (fe_clk_tree),
    .ref_clk_tree   (ref_clk_tree),
    .hclk_tree      (hclk_tree),
    .core_clk       (core_clk),
    .fe_rst_n       (fe_rst_n),
    .core_rst_n     (core_rst_n),
    .hclk_core_rst_n(hclk_core_rst_n),
    .hclk_bus_rst_n (hclk_bus_rst_n),
    .core_source    (core_source)
  );

  cuesta_rate_fifo u_fifo (
    .fe_clk     (fe_clk_tree),
    .fe_rst_n   (fe_rst_n),
    .sym_data   (sym_data),
    .sym_phase  (sym_phase),
    .sym_first  (sym_first),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .code_select(code_select),
    .core_ready (core_ready),
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_phase (beat_phase),
    .beat_first (beat_first),
    .beat_code  (beat_code)
  );

  cuesta_decoder #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_decoder (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_phase (beat_phase),
    .beat_first (beat_first),
    .beat_code  (beat_code),
    .hold       (hold),
    .idle       (idle),
    .upd_valid  (upd_valid),
    .upd_ready  (upd_ready),
    .upd_bin    (upd_bin),
    .upd_counter(upd_counter),
    .upd_last   (upd_last)
  );

  cuesta_bin_engine u_bins (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_bin         (upd_bin),
    .upd_counter     (upd_counter),
    .upd_last        (upd_last),
    .hold            (hold),
    .idle            (idle),
    .core_ready      (core_ready),
    .op_req_toggle   (op_req_toggle),
    .op_write        (op_write),
    .op_bin          (op_bin),
    .op_counter      (op_counter),
    .op_wdata        (op_wdata),
    .op_ack_toggle   (op_ack_toggle),
    .op_rdata        (op_rdata),
    .clear_req_toggle(clear_req_toggle),
    .clear_ack_toggle(clear_ack_toggle),
    .cw_count_gray   (cw_count_gray)
  );

  cuesta_ahb_slave u_ahb (
    .clk             (hclk_tree),
    .bus_rst_n       (hclk_bus_rst_n),
    .core_rst_n      (hclk_core_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .mode_select     (mode_select),
    .code_select     (code_select),
    .core_source     (core_source),
    .op_req_toggle   (op_req_toggle),
    .op_write        (op_write),
    .op_bin          (op_bin),
    .op_counter      (op_counter),
    .op_wdata        (op_wdata),
    .op_ack_toggle   (op_ack_toggle),
    .op_rdata        (op_rdata),
    .clear_req_toggle(clear_req_toggle),
    .clear_ack_toggle(clear_ack_toggle),
    .cw_count_gray   (cw_count_gray)
  );

  cuesta_pass_through u_pass_through (
    .clk   (ref_clk_tree),
    .pt_in (pt_in),
    .pt_out(pt_out)
  );

  // Gate the scan outputs
  assign scan_tail = 8'd0;

  cuesta_scan_out_gate u_scan_out (
    .test_mode(test_mode),
    .scan_tail(scan_tail),
    .scan_out (scan_out)
  );

endmodule
