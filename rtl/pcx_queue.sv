module pcx_queue
  import pcx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // entry reservation
  input  logic                       reserve,
  output logic                       room,

  // record words
  input  logic                       west_valid,
  input  logic [255:0]               west_word,
  input  logic                       east_valid,
  input  logic [255:0]               east_word,

  // tag entry
  input  logic                       push,
  input  logic [TAG_BITS-1:0]        push_tag,
  input  logic                       push_cull,
  input  logic [WORK_BITS-1:0]       push_work,

  // pop from the sequencer
  input  logic                       pop_valid,
  input  logic                       pop_cull,
  input  logic [DEST_BITS-1:0]       pop_dest,

  // head to the sequencer
  output logic                       head_valid,
  output logic [TAG_BITS-1:0]        head_tag,
  output logic                       head_cull,
  output logic [WORK_BITS-1:0]       head_work,

  // record to the send register
  output logic                       send,
  output logic [DEST_BITS-1:0]       send_dest,
  output logic [BEATS*BEAT_BITS-1:0] record,

  output logic [7:0]                 level
);

  localparam int ENTRY_BITS = TAG_BITS + 1 + WORK_BITS;

  logic                         popped;
  logic                         popped_cull;
  logic [DEST_BITS-1:0]         popped_dest;
  logic                         release_head;

  logic [7:0]                   slots;
  logic [7:0]                   count;
  logic [QUEUE_ADDR_BITS-1:0]   write_pointer;
  logic [QUEUE_ADDR_BITS-1:0]   read_pointer;
  logic [QUEUE_ADDR_BITS-1:0]   read_following;

  logic [ENTRY_BITS-1:0]        entries [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]        push_entry;
  logic                         held_valid;
  logic [ENTRY_BITS-1:0]        held_entry;
  logic [ENTRY_BITS-1:0]        following;
  logic [ENTRY_BITS-1:0]        following_next;
  logic [ENTRY_BITS-1:0]        head_next;
  logic                         head_valid_next;
  logic                         read_next;

  logic                         read_active;
  logic                         load_active;
  logic                         load_select;
  logic                         prefetch_clk;
  logic [255:0]                 west_read [2];
  logic [255:0]                 east_read [2];

  logic                         west_retry;
  logic                         east_retry;
  logic                         west_request;
  logic                         east_request;
  logic                         west_write;
  logic                         east_write;
  logic                         read_conflict;
  logic [1:0]                   reading;
  logic [1:0]                   west_writing;
  logic [1:0]                   east_writing;
  logic [5:0]                   row [2];

  // pop boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    popped_cull <= pop_cull;
    popped_dest <= pop_dest;
  end

  // a pop only ever names the head that the slice is showing
  assign release_head = popped & held_valid;
  assign send = release_head & !popped_cull & !held_entry[WORK_BITS];
  assign send_dest = popped_dest;

  // reservations and occupancy
  assign room = !slots[7];
  assign level = count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots <= '0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_following <= 7'd1;
    end else begin
      slots <= slots + {7'd0, reserve} - {7'd0, release_head};
      count <= count + {7'd0, push} - {7'd0, release_head};
      write_pointer <= write_pointer + {6'd0, push};
      read_pointer <= read_pointer + {6'd0, release_head};
      read_following <= read_following + {6'd0, release_head};
    end
  end

  // tag fifo
  assign push_entry = {push_tag, push_cull, push_work};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    pcx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == i[QUEUE_ADDR_BITS-1:0])),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign entries[i] = entry;
  end

  // entry behind the head
  // the following register is filled through a select that has no pop in it, so the head registers can take
  // the next head in the cycle of a pop. an entry pushed behind the head comes in directly, because the fifo
  // shows it one cycle late.
  always_comb begin
    if (push & (count == 8'd1) & !release_head) begin
      following_next = push_entry;
    end else begin
      following_next = entries[read_following];
    end
  end

  always_ff @(posedge clk) begin
    following <= following_next;
  end

  // head registers
  // the slice's logic works from its own copy of the head, so the head port registers drive their pins alone
  always_comb begin
    head_valid_next = held_valid;
    head_next = held_entry;
    if (release_head) begin
      if (count[7:1] != '0) begin
        head_next = following;
      end else if (push) begin
        head_next = push_entry;
      end else begin
        head_valid_next = 1'b0;
        head_next = '0;
      end
    end else if (!held_valid & push) begin
      head_valid_next = 1'b1;
      head_next = push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_entry <= '0;
      head_valid <= 1'b0;
      head_tag <= '0;
      head_cull <= 1'b0;
      head_work <= '0;
    end else begin
      held_valid <= head_valid_next;
      held_entry <= head_next;
      head_valid <= head_valid_next;
      {head_tag, head_cull, head_work} <= head_next;
    end
  end

  // head prefetch, one read per new live head
  assign read_next = head_valid_next & !head_next[WORK_BITS] & (release_head | !held_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      load_active <= 1'b0;
    end else begin
      read_active <= read_next;
      load_active <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    load_select <= read_pointer[QUEUE_ADDR_BITS-1];
  end

  pcx_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (load_active),
    .test_enable (test_enable),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    record <= {east_read[load_select], west_read[load_select]};
  end

  // record writes wait one cycle behind a head read of the same sram
  assign read_conflict = read_active & (read_pointer[QUEUE_ADDR_BITS-1] == write_pointer[QUEUE_ADDR_BITS-1]);
  assign west_request = west_valid | west_retry;
  assign east_request = east_valid | east_retry;
  assign west_write = west_request & !read_conflict;
  assign east_write = east_request & !read_conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_retry <= 1'b0;
      east_retry <= 1'b0;
    end else begin
      west_retry <= west_request & read_conflict;
      east_retry <= east_request & read_conflict;
    end
  end

  // record store
  for (genvar s = 0; s < 2; s++) begin : g_port
    assign reading[s] = read_active & (read_pointer[QUEUE_ADDR_BITS-1] == s[0]);
    assign west_writing[s] = west_write & (write_pointer[QUEUE_ADDR_BITS-1] == s[0]);
    assign east_writing[s] = east_write & (write_pointer[QUEUE_ADDR_BITS-1] == s[0]);
    assign row[s] = reading[s] ? read_pointer[5:0] : write_pointer[5:0];
  end

  pcx_sram u_west0 (
    .clk        (clk),
    .enable     (reading[0] | west_writing[0]),
    .write      (west_writing[0]),
    .address    (row[0]),
    .write_data (west_word),
    .read_data  (west_read[0])
  );

  pcx_sram u_west1 (
    .clk        (clk),
    .enable     (reading[1] | west_writing[1]),
    .write      (west_writing[1]),
    .address    (row[1]),
    .write_data (west_word),
    .read_data  (west_read[1])
  );

  pcx_sram u_east0 (
    .clk        (clk),
    .enable     (reading[0] | east_writing[0]),
    .write      (east_writing[0]),
    .address    (row[0]),
    .write_data (east_word),
    .read_data  (east_read[0])
  );

  pcx_sram u_east1 (
    .clk        (clk),
    .enable     (reading[1] | east_writing[1]),
    .write      (east_writing[1]),
    .address    (row[1]),
    .write_data (east_word),
    .read_data  (east_read[1])
  );

endmodule
