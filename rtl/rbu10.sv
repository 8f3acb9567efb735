// Ten-lane configuration of the speculation and rollback unit.
module rbu10 (
  // NORTH: LANE PORTS
  input  logic [9:0]     capture_valid,
  output logic [9:0]     capture_ready,
  input  logic [879:0]   capture_record,
  output logic [9:0]     restore_valid,
  input  logic [9:0]     restore_ready,
  output logic [879:0]   restore_record,

  // SOUTH: IMAGE PORTS, CLOCK AND RESET
  input  logic           image_in_valid,
  output logic           image_in_ready,
  input  logic [7:0]     image_in_step,
  input  logic [255:0]   image_in_data,
  output logic           image_out_valid,
  input  logic           image_out_ready,
  output logic [7:0]     image_out_step,
  output logic [255:0]   image_out_data,
  input  logic           clk,
  input  logic           rst_n,

  // EAST: RESOLVE PORT
  input  logic           resolve_valid,
  input  logic           resolve_kind,
  input  logic [7:0]     resolve_step,
  input  logic [127:0]   resolve_value,
  output logic           resolve_ready,
  output logic           resolve_squash,
  output logic [7:0]     resolve_squash_step,
  output logic           resolve_resume,
  output logic [7:0]     resolve_commit_step,

  // WEST: AHB-LITE AND SCAN
  input  logic           hclk,
  input  logic           hresetn,
  input  logic           hsel,
  input  logic [11:0]    haddr,
  input  logic [1:0]     htrans,
  input  logic           hwrite,
  input  logic [2:0]     hsize,
  input  logic [31:0]    hwdata,
  input  logic           hready,
  output logic [31:0]    hrdata,
  output logic           hreadyout,
  output logic           hresp,
  output logic           irq,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  rbu #(
    .LANES (10)
  ) u_rbu (
    .capture_valid       (capture_valid),
    .capture_ready       (capture_ready),
    .capture_record      (capture_record),
    .restore_valid       (restore_valid),
    .restore_ready       (restore_ready),
    .restore_record      (restore_record),
    .image_in_valid      (image_in_valid),
    .image_in_ready      (image_in_ready),
    .image_in_step       (image_in_step),
    .image_in_data       (image_in_data),
    .image_out_valid     (image_out_valid),
    .image_out_ready     (image_out_ready),
    .image_out_step      (image_out_step),
    .image_out_data      (image_out_data),
    .clk                 (clk),
    .rst_n               (rst_n),
    .resolve_valid       (resolve_valid),
    .resolve_kind        (resolve_kind),
    .resolve_step        (resolve_step),
    .resolve_value       (resolve_value),
    .resolve_ready       (resolve_ready),
    .resolve_squash      (resolve_squash),
    .resolve_squash_step (resolve_squash_step),
    .resolve_resume      (resolve_resume),
    .resolve_commit_step (resolve_commit_step),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .irq                 (irq),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

endmodule
