module pcx_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  station,

  // register bus
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // events and status
  input  logic [7:0]  queue_level,
  input  logic        patch_in,
  input  logic        patch_culled,
  input  logic        patch_reserved,
  input  logic        record_sent,
  input  logic        record_delivered,
  input  logic        tag_error,
  input  logic        overflow_error,
  input  logic        credit_error
);

  localparam logic [7:0] STATION = 8'h00;
  localparam logic [7:0] QUEUE_LEVEL = 8'h01;
  localparam logic [7:0] PATCHES_IN = 8'h02;
  localparam logic [7:0] PATCHES_CULLED = 8'h03;
  localparam logic [7:0] RECORDS_SENT = 8'h04;
  localparam logic [7:0] RECORDS_DELIVERED = 8'h05;
  localparam logic [7:0] ERRORS = 8'h06;
  localparam logic [7:0] SCRATCH = 8'h07;

  logic [31:0] patches_in;
  logic [31:0] patches_culled;
  logic [31:0] records_sent;
  logic [31:0] records_delivered;
  logic [3:0]  errors;
  logic [31:0] scratch;
  logic        writable;
  logic        mapped;
  logic        strobe;
  logic [3:0]  error_clear;

  // decode
  assign mapped = reg_addr[7:3] == 5'd0;
  assign writable = (reg_addr == ERRORS) | (reg_addr == SCRATCH);
  assign reg_error = !mapped | (reg_write & !writable);
  assign strobe = reg_req & reg_write & !reg_error;

  always_comb begin
    case (reg_addr)
      STATION: reg_rdata = {29'd0, station};
      QUEUE_LEVEL: reg_rdata = {24'd0, queue_level};
      PATCHES_IN: reg_rdata = patches_in;
      PATCHES_CULLED: reg_rdata = patches_culled;
      RECORDS_SENT: reg_rdata = records_sent;
      RECORDS_DELIVERED: reg_rdata = records_delivered;
      ERRORS: reg_rdata = {28'd0, errors};
      SCRATCH: reg_rdata = scratch;
      default: reg_rdata = '0;
    endcase
  end

  // an error that is flagged in the cycle of its clear stays set
  assign error_clear = (strobe & (reg_addr == ERRORS)) ? reg_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patches_in <= '0;
      patches_culled <= '0;
      records_sent <= '0;
      records_delivered <= '0;
      errors <= '0;
      scratch <= '0;
    end else begin
      patches_in <= patches_in + {31'd0, patch_in};
      patches_culled <= patches_culled + {31'd0, patch_culled};
      records_sent <= records_sent + {31'd0, record_sent};
      records_delivered <= records_delivered + {31'd0, record_delivered};
      errors <= (errors & ~error_clear) | {patch_reserved, credit_error, overflow_error, tag_error};
      if (strobe & (reg_addr == SCRATCH)) begin
        scratch <= reg_wdata;
      end
    end
  end

endmodule
