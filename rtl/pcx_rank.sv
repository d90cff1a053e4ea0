module pcx_rank
  import pcx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] work,
  input  logic [2:0]   last,
  output logic [63:0]  ahead
);

  localparam int PAIRS = ENGINES * (ENGINES - 1) / 2;

  // pair i < j, numbered row by row
  function automatic int pair_index(int i, int j);
    return i * (2 * ENGINES - i - 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] first_next;
  logic [PAIRS-1:0] first;

  // pairwise order
  // an equal pair goes to the one met first when counting on from the destination after
  // last, so i comes first unless last lies in i to j-1
  always_comb begin
    for (int i = 0; i < ENGINES; i++) begin
      for (int j = i + 1; j < ENGINES; j++) begin
        first_next[pair_index(i, j)] = (work[16*i +: 16] < work[16*j +: 16])
                                     | ((work[16*i +: 16] == work[16*j +: 16]) & !((int'(last) >= i) & (int'(last) < j)));
      end
    end
  end

  // reset order matches last = 7 with every W at 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '1;
    end else begin
      first <= first_next;
    end
  end

  // ahead[8*i + j] is 1 when destination i ranks before destination j
  always_comb begin
    ahead = '0;
    for (int i = 0; i < ENGINES; i++) begin
      for (int j = i + 1; j < ENGINES; j++) begin
        ahead[8*i + j] = first[pair_index(i, j)];
        ahead[8*j + i] = !first[pair_index(i, j)];
      end
    end
  end

endmodule
