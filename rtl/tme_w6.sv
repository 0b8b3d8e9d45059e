// Six-way tag-matching slice

module tme_w6 (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  // network headers
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,

  // host stream
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [127:0] post_data,

  // match results
  output logic         match_valid,
  input  logic         match_ready,
  output logic [95:0]  match_data,

  // exception records
  output logic         exc_valid,
  input  logic         exc_ready,
  output logic [127:0] exc_data,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  tme #(
    .WAYS (6)
  ) u_slice (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .post_valid  (post_valid),
    .post_ready  (post_ready),
    .post_data   (post_data),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .exc_valid   (exc_valid),
    .exc_ready   (exc_ready),
    .exc_data    (exc_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
