module pcx_sequencer
  import pcx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // slice heads and egress pulses
  input  logic [7:0]   head_valid,
  input  logic [127:0] head_tag,
  input  logic [7:0]   head_cull,
  input  logic [103:0] head_work,
  input  logic [7:0]   egress_free,
  input  logic [7:0]   egress_taken,

  // pops to the slices
  output logic [7:0]   pop_valid,
  output logic [7:0]   pop_cull,
  output logic [23:0]  pop_dest,

  // register bank
  input  logic [7:0]   dest_enable,
  input  logic         next_seq_write,
  input  logic [15:0]  next_seq_wdata,
  input  logic         retire_write,
  input  logic [2:0]   retire_slice,
  output logic [15:0]  next_seq,
  output logic [143:0] head_status,
  output logic [127:0] work,
  output logic [15:0]  credits,
  output logic         retire_pulse,
  output logic         forced_retire_pulse
);

  localparam int CREDIT_BITS = 2;
  localparam int OUTSTANDING_BITS = 16;
  localparam int FIFO_DEPTH = 8;
  localparam int POINTER_BITS = 3;

  // input registers
  logic [7:0]           held_valid;
  logic [TAG_BITS-1:0]  held_tag [ENGINES];
  logic [7:0]           held_cull;
  logic [WORK_BITS-1:0] held_work [ENGINES];
  logic [7:0]           free_pulse;
  logic [7:0]           taken_pulse;

  // slice mask
  logic [7:0] pop_delayed;
  logic [7:0] mask_tail;
  logic [7:0] masked;

  // forced retire
  logic       retire_waiting;
  logic [7:0] retire_waiting_target;
  logic       retire_pending;
  logic [7:0] retire_target;
  logic [7:0] retire_ready;
  logic [7:0] forced;

  // match
  logic [TAG_BITS-1:0]  next_seq_plus;
  logic [7:0]           candidate;
  logic [7:0]           chosen;
  logic                 matched;
  logic                 chosen_cull;
  logic [WORK_BITS-1:0] chosen_work;

  // destination choice
  logic [CREDIT_BITS-1:0] credit_count [ENGINES];
  logic [CREDIT_BITS-1:0] credit_next [ENGINES];
  logic [7:0]             has_credit;
  logic [7:0]             quiet;
  logic [7:0]             eligible;
  logic [63:0]            ahead;
  logic [7:0]             best;
  logic                   found;
  logic [DEST_BITS-1:0]   best_code;
  logic [DEST_BITS-1:0]   last;

  // decision
  logic       retired;
  logic       granted;
  logic [7:0] grant_now;
  logic [7:0] pop_valid_next;
  logic [7:0] pop_cull_next;

  // outstanding work
  logic [7:0]                  granted_dest;
  logic [7:0]                  granted_delayed;
  logic [WORK_BITS-1:0]        granted_work;
  logic [WORK_BITS-1:0]        fifo_entry [ENGINES][FIFO_DEPTH];
  logic [POINTER_BITS-1:0]     fifo_write [ENGINES];
  logic [POINTER_BITS-1:0]     fifo_read [ENGINES];
  logic [POINTER_BITS-1:0]     fifo_count [ENGINES];
  logic [WORK_BITS-1:0]        fifo_head [ENGINES];
  logic [OUTSTANDING_BITS-1:0] outstanding [ENGINES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_cull <= '0;
      free_pulse <= '0;
      taken_pulse <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        held_tag[e] <= '0;
        held_work[e] <= '0;
      end
    end else begin
      held_valid <= head_valid;
      held_cull <= head_cull;
      free_pulse <= egress_free;
      taken_pulse <= egress_taken;
      for (int e = 0; e < ENGINES; e++) begin
        held_tag[e] <= head_tag[TAG_BITS*e +: TAG_BITS];
        held_work[e] <= head_work[WORK_BITS*e +: WORK_BITS];
      end
    end
  end

  // a popped slice's head register still holds the popped entry for three cycles
  assign masked = pop_valid | mask_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_delayed <= '0;
      mask_tail <= '0;
    end else begin
      pop_delayed <= pop_valid;
      mask_tail <= pop_valid | pop_delayed;
    end
  end

  // forced retire waits out the slice mask
  assign retire_pending = retire_write | retire_waiting;

  always_comb begin
    retire_target = retire_waiting_target;
    if (retire_write) begin
      retire_target = 8'b1 << retire_slice;
    end
  end

  assign retire_ready = {ENGINES{retire_pending}} & retire_target & ~masked;
  assign forced = retire_ready & held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_waiting <= 1'b0;
      retire_waiting_target <= '0;
    end else begin
      retire_waiting <= retire_pending & ~|retire_ready;
      retire_waiting_target <= retire_target;
    end
  end

  // one-hot match, lowest slice first
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      candidate[e] = held_valid[e] & !masked[e] & !retire_ready[e] & (held_tag[e] == next_seq) & !next_seq_write;
    end
  end

  always_comb begin
    chosen = '0;
    matched = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      chosen[e] = candidate[e] & !matched;
      matched = matched | candidate[e];
    end
  end

  always_comb begin
    chosen_cull = 1'b0;
    chosen_work = '0;
    for (int e = 0; e < ENGINES; e++) begin
      chosen_cull = chosen_cull | (chosen[e] & held_cull[e]);
      chosen_work = chosen_work | ({WORK_BITS{chosen[e]}} & held_work[e]);
    end
  end

  // eligible destinations
  // a credit returned by a registered egress_free can be spent in the same cycle
  always_comb begin
    for (int d = 0; d < ENGINES; d++) begin
      eligible[d] = dest_enable[d] & quiet[d] & (has_credit[d] | free_pulse[d]);
    end
  end

  // first eligible destination in the ranking
  always_comb begin
    for (int d = 0; d < ENGINES; d++) begin
      best[d] = eligible[d];
      for (int j = 0; j < ENGINES; j++) begin
        if (j != d) begin
          best[d] = best[d] & (ahead[8*d + j] | !eligible[j]);
        end
      end
    end
  end

  assign found = |eligible;

  always_comb begin
    best_code = '0;
    for (int d = 0; d < ENGINES; d++) begin
      best_code = best_code | ({DEST_BITS{best[d]}} & DEST_BITS'(d));
    end
  end

  // decision
  assign retired = matched & (chosen_cull | found);
  assign granted = matched & !chosen_cull & found;
  assign grant_now = {ENGINES{granted}} & best;
  assign pop_valid_next = (chosen & (held_cull | {ENGINES{found}})) | forced;
  assign pop_cull_next = (chosen & held_cull) | forced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= '0;
      pop_cull <= '0;
      pop_dest <= '0;
      retire_pulse <= 1'b0;
      forced_retire_pulse <= 1'b0;
    end else begin
      pop_valid <= pop_valid_next;
      pop_cull <= pop_cull_next;
      for (int e = 0; e < ENGINES; e++) begin
        pop_dest[DEST_BITS*e +: DEST_BITS] <= {DEST_BITS{chosen[e] & granted}} & best_code;
      end
      retire_pulse <= retired;
      forced_retire_pulse <= |forced;
    end
  end

  // next sequence number
  // a ring rewrite wins over a retire in the same cycle, since no head is matched then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
      next_seq_plus <= 16'd1;
    end else if (next_seq_write) begin
      next_seq <= next_seq_wdata;
      next_seq_plus <= next_seq_wdata + 16'd1;
    end else if (retired) begin
      next_seq <= next_seq_plus;
      next_seq_plus <= next_seq_plus + 16'd1;
    end
  end

  // record credits and exclusion window
  always_comb begin
    for (int d = 0; d < ENGINES; d++) begin
      credit_next[d] = credit_count[d] + CREDIT_BITS'(free_pulse[d]) - CREDIT_BITS'(grant_now[d]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_credit <= '1;
      quiet <= '1;
      granted_dest <= '0;
      granted_delayed <= '0;
      last <= DEST_BITS'(ENGINES - 1);
      for (int d = 0; d < ENGINES; d++) begin
        credit_count[d] <= CREDIT_BITS'(RECORD_CREDITS);
      end
    end else begin
      granted_dest <= grant_now;
      granted_delayed <= granted_dest;
      quiet <= ~(grant_now | granted_dest | granted_delayed);
      for (int d = 0; d < ENGINES; d++) begin
        credit_count[d] <= credit_next[d];
        has_credit[d] <= credit_next[d] != '0;
      end
      if (granted) begin
        last <= best_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_work <= '0;
    end else begin
      granted_work <= chosen_work;
    end
  end

  // work fifo per destination
  // entries have no reset, because one is read only after its own write
  always_ff @(posedge clk) begin
    for (int d = 0; d < ENGINES; d++) begin
      if (granted_dest[d]) begin
        fifo_entry[d][fifo_write[d]] <= granted_work;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < ENGINES; d++) begin
        fifo_write[d] <= '0;
        fifo_read[d] <= '0;
      end
    end else begin
      for (int d = 0; d < ENGINES; d++) begin
        if (granted_dest[d]) begin
          fifo_write[d] <= fifo_write[d] + 1'b1;
        end
        if (taken_pulse[d]) begin
          fifo_read[d] <= fifo_read[d] + 1'b1;
        end
      end
    end
  end

  // the oldest entry is kept in its own register, so the W update reads no pointer
  always_comb begin
    for (int d = 0; d < ENGINES; d++) begin
      fifo_count[d] = fifo_write[d] - fifo_read[d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < ENGINES; d++) begin
        fifo_head[d] <= '0;
      end
    end else begin
      for (int d = 0; d < ENGINES; d++) begin
        if (taken_pulse[d] && fifo_count[d] > POINTER_BITS'(1)) begin
          fifo_head[d] <= fifo_entry[d][fifo_read[d] + 1'b1];
        end else if (granted_dest[d] && (fifo_count[d] == '0 || (taken_pulse[d] && fifo_count[d] == POINTER_BITS'(1)))) begin
          fifo_head[d] <= granted_work;
        end
      end
    end
  end

  // outstanding work, one cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < ENGINES; d++) begin
        outstanding[d] <= '0;
      end
    end else begin
      for (int d = 0; d < ENGINES; d++) begin
        outstanding[d] <= outstanding[d]
                        + (granted_dest[d] ? OUTSTANDING_BITS'(granted_work) : '0)
                        - (taken_pulse[d] ? OUTSTANDING_BITS'(fifo_head[d]) : '0);
      end
    end
  end

  // ranking
  always_comb begin
    for (int d = 0; d < ENGINES; d++) begin
      work[16*d +: 16] = outstanding[d];
    end
  end

  pcx_rank u_rank (
    .clk   (clk),
    .rst_n (rst_n),
    .work  (work),
    .last  (last),
    .ahead (ahead)
  );

  // register bank view
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      head_status[18*e +: 18] = {held_valid[e], held_cull[e], held_tag[e]};
      credits[2*e +: 2] = credit_count[e];
    end
  end

endmodule
