module pcx_ingress
  import pcx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // hull stage
  input  logic                 hull_valid,
  output logic                 hull_ready,
  input  logic [BEAT_BITS-1:0] hull_data,
  input  logic [TAG_BITS-1:0]  hull_tag,

  // entry reservation
  input  logic                 room,
  output logic                 reserve,

  // record words, each held for two cycles from its pulse
  output logic                 west_valid,
  output logic [255:0]         west_word,
  output logic                 east_valid,
  output logic [255:0]         east_word,

  // tag entry
  output logic                 push,
  output logic [TAG_BITS-1:0]  push_tag,
  output logic                 push_cull,
  output logic [WORK_BITS-1:0] push_work,

  // events
  output logic                 patch_accepted,
  output logic                 patch_reserved,
  output logic                 tag_error
);

  localparam logic [1:0] QUAD = 2'd0;
  localparam logic [1:0] TRI = 2'd1;
  localparam logic [1:0] ISOLINE = 2'd2;
  localparam logic [1:0] RESERVED = 2'd3;

  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_data;
  logic [TAG_BITS-1:0]  in_tag;

  logic [BEAT_BITS-1:0] skid_data [2];
  logic [TAG_BITS-1:0]  skid_tag [2];
  logic [1:0]           skid_count;
  logic                 skid_read;
  logic                 skid_write;
  logic                 skid_empty;
  logic                 stash;
  logic                 unstash;
  logic [1:0]           skid_count_next;
  logic [1:0]           skid_clk;

  logic                 offered;
  logic [BEAT_BITS-1:0] offer_data;
  logic [TAG_BITS-1:0]  offer_tag;
  logic                 take;
  logic [1:0]           beat;
  logic [3:0]           beat_load;
  logic [3:0]           beat_clk;
  logic [BEAT_BITS-1:0] beat_data [4];
  logic [TAG_BITS-1:0]  tag;

  logic [2:0]           factor_stage;
  logic                 factor_clk;
  logic                 last_taken;
  logic                 first_taken;
  logic                 tag_check;
  logic                 previous_valid;
  logic [TAG_BITS-1:0]  previous_tag;
  logic [TAG_BITS-1:0]  tag_step;

  logic [1:0]           domain;
  logic [1:0]           partitioning;
  logic [5:0]           outer;
  logic [5:0]           inner;
  logic [31:0]          factor [6];
  logic [31:0]          result [6];
  logic [6:0]           whole [6];
  logic [5:0]           factor_cull;

  logic [63:0]          ids;
  logic [1:0]           record_domain;
  logic [6:0]           work_left;
  logic [6:0]           work_right;
  logic [WORK_BITS-1:0] product;
  logic                 cull_next;

  // boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      hull_ready <= 1'b0;
    end else begin
      in_valid <= hull_valid & hull_ready;
      hull_ready <= skid_count_next == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= hull_data;
    in_tag <= hull_tag;
  end

  // skid buffer
  assign skid_empty = skid_count == 2'd0;
  assign offered = in_valid | !skid_empty;
  assign offer_data = skid_empty ? in_data : skid_data[skid_read];
  assign offer_tag = skid_empty ? in_tag : skid_tag[skid_read];

  // a patch may start only when the queue can reserve an entry for it
  assign take = offered & ((beat != 2'd0) | room);
  assign stash = in_valid & (!skid_empty | !take);
  assign unstash = take & !skid_empty;
  assign skid_count_next = skid_count + {1'b0, stash} - {1'b0, unstash};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_read <= skid_read ^ unstash;
      skid_write <= skid_write ^ stash;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic [BEAT_BITS-1:0] data;
    logic [TAG_BITS-1:0]  entry_tag;

    pcx_clock_gate u_gate (
      .clk         (clk),
      .enable      (stash & (skid_write == i[0])),
      .test_enable (test_enable),
      .gated_clk   (skid_clk[i])
    );

    always_ff @(posedge skid_clk[i]) begin
      data <= in_data;
      entry_tag <= in_tag;
    end

    assign skid_data[i] = data;
    assign skid_tag[i] = entry_tag;
  end

  // beat registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
    end else begin
      beat <= beat + {1'b0, take};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic [BEAT_BITS-1:0] data;

    assign beat_load[b] = take & (beat == b[1:0]);

    pcx_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_load[b]),
      .test_enable (test_enable),
      .gated_clk   (beat_clk[b])
    );

    always_ff @(posedge beat_clk[b]) begin
      data <= offer_data;
    end

    assign beat_data[b] = data;
  end

  always_ff @(posedge beat_clk[0]) begin
    tag <= offer_tag;
  end

  assign reserve = beat_load[0];

  // record timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_stage <= 3'd0;
      first_taken <= 1'b0;
      last_taken <= 1'b0;
      push <= 1'b0;
    end else begin
      factor_stage <= {factor_stage[1:0], beat_load[1]};
      first_taken <= beat_load[0];
      last_taken <= beat_load[3];
      push <= last_taken;
    end
  end

  assign patch_accepted = last_taken;
  // a patch of domain 3 is accepted and culled like any other, and flagged
  assign patch_reserved = last_taken & (domain == RESERVED);
  assign east_valid = last_taken;
  assign east_word = {beat_data[3], beat_data[2]};

  // tag order check
  assign tag_check = first_taken;
  assign tag_step = tag - previous_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      tag_error <= tag_check & previous_valid & ((tag_step == '0) | tag_step[TAG_BITS-1]);
      if (tag_check) begin
        previous_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_check) begin
      previous_tag <= tag;
    end
  end

  // factor selection
  assign domain = beat_data[0][1:0];
  assign partitioning = beat_data[0][3:2];

  always_comb begin
    case (domain)
      QUAD: begin
        outer = 6'b00_1111;
        inner = 6'b11_0000;
      end
      TRI: begin
        outer = 6'b00_0111;
        inner = 6'b00_1000;
      end
      ISOLINE: begin
        outer = 6'b00_0011;
        inner = 6'b00_0000;
      end
      default: begin
        outer = 6'b00_0000;
        inner = 6'b00_0000;
      end
    endcase
  end

  assign factor[0] = beat_data[0][95:64];
  assign factor[1] = beat_data[0][127:96];
  assign factor[2] = beat_data[1][31:0];
  assign factor[3] = beat_data[1][63:32];
  assign factor[4] = beat_data[1][95:64];
  assign factor[5] = beat_data[1][127:96];

  // the factor pipeline clock runs for three cycles per patch, so every stage settles on one record
  pcx_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (|factor_stage),
    .test_enable (test_enable),
    .gated_clk   (factor_clk)
  );

  for (genvar i = 0; i < 6; i++) begin : g_factor
    pcx_factor u_factor (
      .clk          (factor_clk),
      .factor       (factor[i]),
      .partitioning (partitioning),
      .used         (outer[i] | inner[i]),
      .outer        (outer[i]),
      .result       (result[i]),
      .whole        (whole[i]),
      .cull         (factor_cull[i])
    );
  end

  always_ff @(posedge factor_clk) begin
    ids <= beat_data[0][63:0];
    record_domain <= domain;
  end

  assign west_valid = factor_stage[2];
  assign west_word = {result[5], result[4], result[3], result[2], result[1], result[0], ids};

  // work estimate
  always_comb begin
    case (record_domain)
      QUAD: begin
        work_left = whole[4];
        work_right = whole[5];
      end
      TRI: begin
        work_left = whole[3];
        work_right = whole[3];
      end
      default: begin
        work_left = whole[0];
        work_right = whole[1];
      end
    endcase
  end

  // 64 x 64 is the largest product and fits the 13-bit work
  assign product = work_left * work_right;
  assign cull_next = (record_domain == RESERVED) | (|factor_cull);

  always_ff @(posedge factor_clk) begin
    push_tag <= tag;
    push_cull <= cull_next;
    push_work <= cull_next ? '0 : product;
  end

endmodule
