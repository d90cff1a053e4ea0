module pcx_crossbar
  import pcx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic [7:0]    source_valid,
  input  logic [23:0]   source_dest,
  input  logic [1023:0] source_data,
  output logic [7:0]    dest_valid,
  output logic [1023:0] dest_data,
  output logic          collision
);

  logic [7:0] station_collision;

  pcx_xbar_station #(
    .DESTINATION (0)
  ) u_station0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .source_valid (source_valid),
    .source_dest  (source_dest),
    .source_data  (source_data),
    .out_valid    (dest_valid[0]),
    .out_data     (dest_data[127:0]),
    .collision    (station_collision[0])
  );

  pcx_xbar_station #(
    .DESTINATION (1)
  ) u_station1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .source_valid (source_valid),
    .source_dest  (source_dest),
    .source_data  (source_data),
    .out_valid    (dest_valid[1]),
    .out_data     (dest_data[255:128]),
    .collision    (station_collision[1])
  );

  pcx_xbar_station #(
    .DESTINATION (2)
  ) u_station2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .source_valid (source_valid),
    .source_dest  (source_dest),
    .source_data  (source_data),
    .out_valid    (dest_valid[2]),
    .out_data     (dest_data[383:256]),
    .collision    (station_collision[2])
  );

  pcx_xbar_station #(
    .DESTINATION (3)
  ) u_station3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .source_valid (source_valid),
    .source_dest  (source_dest),
    .source_data  (source_data),
    .out_valid    (dest_valid[3]),
    .out_data     (dest_data[511:384]),
    .collision    (station_collision[3])
  );

  pcx_xbar_station #(
    .DESTINATION (4)
  ) u_station4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .source_valid (source_valid),
    .source_dest  (source_dest),
    .source_data  (source_data),
    .out_valid    (dest_valid[4]),
    .out_data     (dest_data[639:512]),
    .collision    (station_collision[4])
  );

  pcx_xbar_station #(
    .DESTINATION (5)
  ) u_station5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .source_valid (source_valid),
    .source_dest  (source_dest),
    .source_data  (source_data),
    .out_valid    (dest_valid[5]),
    .out_data     (dest_data[767:640]),
    .collision    (station_collision[5])
  );

  pcx_xbar_station #(
    .DESTINATION (6)
  ) u_station6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .source_valid (source_valid),
    .source_dest  (source_dest),
    .source_data  (source_data),
    .out_valid    (dest_valid[6]),
    .out_data     (dest_data[895:768]),
    .collision    (station_collision[6])
  );

  pcx_xbar_station #(
    .DESTINATION (7)
  ) u_station7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .source_valid (source_valid),
    .source_dest  (source_dest),
    .source_data  (source_data),
    .out_valid    (dest_valid[7]),
    .out_data     (dest_data[1023:896]),
    .collision    (station_collision[7])
  );

  // the stations sit along the whole spine, so their flags are joined in a register of
  // their own before they travel to the register bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collision <= 1'b0;
    end else begin
      collision <= |station_collision;
    end
  end

endmodule
