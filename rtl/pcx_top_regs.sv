module pcx_top_regs
  import pcx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // register bus from the ring station
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  // sequencer controls
  output logic [7:0]   dest_enable,
  output logic         next_seq_write,
  output logic [15:0]  next_seq_wdata,
  output logic         retire_write,
  output logic [2:0]   retire_slice,

  // sequencer state
  input  logic [15:0]  next_seq,
  input  logic [143:0] head_status,
  input  logic [127:0] work,
  input  logic [15:0]  credits,
  input  logic         retire_pulse,
  input  logic         forced_retire_pulse,

  // crossbar
  input  logic         collision
);

  localparam logic [7:0] ADDR_STATION = 8'h00;
  localparam logic [7:0] ADDR_NEXT_SEQ = 8'h01;
  localparam logic [7:0] ADDR_DEST_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_ERRORS = 8'h03;
  localparam logic [7:0] ADDR_FORCED_RETIRES = 8'h04;
  localparam logic [7:0] ADDR_RETIRE_HEAD = 8'h05;
  localparam logic [7:0] ADDR_RETIRED = 8'h06;
  localparam logic [4:0] GROUP_HEAD = 5'b00001;
  localparam logic [4:0] GROUP_WORK = 5'b00010;
  localparam logic [4:0] GROUP_CREDITS = 5'b00011;

  logic        write_ok;
  logic [2:0]  index;
  logic [4:0]  group;
  logic        read_only;

  logic        collision_flag;
  logic        retire_seen;
  logic        forced_retire_seen;
  logic [15:0] forced_retires;
  logic [15:0] retired_low;
  logic [15:0] retired_high;
  logic        retired_low_full;

  assign index = reg_addr[2:0];
  assign group = reg_addr[7:3];

  // address decode
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    read_only = 1'b0;

    if (group == GROUP_HEAD) begin
      reg_rdata[17:0] = head_status[18*index +: 18];
      read_only = 1'b1;
    end else if (group == GROUP_WORK) begin
      reg_rdata[15:0] = work[16*index +: 16];
      read_only = 1'b1;
    end else if (group == GROUP_CREDITS) begin
      reg_rdata[1:0] = credits[2*index +: 2];
      read_only = 1'b1;
    end else begin
      case (reg_addr)
        ADDR_STATION: begin
          reg_rdata[3:0] = 4'(TOP_STATION);
          read_only = 1'b1;
        end
        ADDR_NEXT_SEQ: begin
          reg_rdata[15:0] = next_seq;
        end
        ADDR_DEST_ENABLE: begin
          reg_rdata[7:0] = dest_enable;
        end
        ADDR_ERRORS: begin
          reg_rdata[0] = collision_flag;
        end
        ADDR_FORCED_RETIRES: begin
          reg_rdata[15:0] = forced_retires;
          read_only = 1'b1;
        end
        ADDR_RETIRE_HEAD: begin
          // write only, reads zero
        end
        ADDR_RETIRED: begin
          reg_rdata = {retired_high, retired_low};
          read_only = 1'b1;
        end
        default: begin
          reg_error = 1'b1;
        end
      endcase
    end

    if (reg_write && read_only) begin
      reg_error = 1'b1;
    end
  end

  assign write_ok = reg_req & reg_write & ~reg_error;

  // commands to the sequencer leave from registers, since the bank and the sequencer
  // can sit apart on the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_enable <= 8'hff;
      next_seq_write <= 1'b0;
      retire_write <= 1'b0;
    end else begin
      if (write_ok && reg_addr == ADDR_DEST_ENABLE) begin
        dest_enable <= reg_wdata[7:0];
      end
      next_seq_write <= write_ok & (reg_addr == ADDR_NEXT_SEQ);
      retire_write <= write_ok & (reg_addr == ADDR_RETIRE_HEAD);
    end
  end

  always_ff @(posedge clk) begin
    if (write_ok) begin
      next_seq_wdata <= reg_wdata[15:0];
      retire_slice <= reg_wdata[2:0];
    end
  end

  // error flags, set wins over clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collision_flag <= 1'b0;
    end else if (collision) begin
      collision_flag <= 1'b1;
    end else if (write_ok && reg_addr == ADDR_ERRORS && reg_wdata[0]) begin
      collision_flag <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_seen <= 1'b0;
      forced_retire_seen <= 1'b0;
      forced_retires <= '0;
    end else begin
      retire_seen <= retire_pulse;
      forced_retire_seen <= forced_retire_pulse;
      if (forced_retire_seen) begin
        forced_retires <= forced_retires + 16'd1;
      end
    end
  end

  // the RETIRED count is kept in two halves. the carry into the upper half comes from a
  // flag registered with the lower half, so no 32-bit carry chain is left in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_low <= '0;
      retired_high <= '0;
      retired_low_full <= 1'b0;
    end else if (retire_seen) begin
      retired_low <= retired_low + 16'd1;
      retired_low_full <= retired_low == 16'hfffe;
      if (retired_low_full) begin
        retired_high <= retired_high + 16'd1;
      end
    end
  end

endmodule
