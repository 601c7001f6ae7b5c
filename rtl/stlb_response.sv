// Response queue and L1 response port.
module stlb_response
  import stlb_pkg::*;
(
  input  logic                clk,
  input  logic                clk_array,
  input  logic                rst_n,

  input  logic                hit_valid,
  input  logic [5:0]          hit_id,
  input  logic [PPN_BITS-1:0] hit_ppn,
  input  logic [13:0]         hit_attr,
  input  logic [1:0]          hit_size,

  input  logic                miss_valid,
  input  logic                miss_hit,
  input  logic [5:0]          miss_id,
  input  logic [PPN_BITS-1:0] miss_ppn,
  input  logic [13:0]         miss_attr,
  input  logic [1:0]          miss_size,
  output logic                miss_take,

  output logic                l1_rsp_valid,
  input  logic                l1_rsp_ready,
  output logic                l1_rsp_hit,
  output logic [PPN_BITS-1:0] l1_rsp_ppn,
  output logic [13:0]         l1_rsp_attr,
  output logic [1:0]          l1_rsp_size,
  output logic [5:0]          l1_rsp_id,

  output logic                idle_next,
  output logic                busy
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 6 + PPN_BITS + 14 + 2;

  logic valid_q;
  logic output_free;
  logic queue_empty;
  logic push;
  logic pop;
  logic [WIDTH-1:0] queue [DEPTH];
  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [3:0] count_q;
  logic [3:0] count_d;
  logic [WIDTH-1:0] head_word;

  assign l1_rsp_valid = valid_q && rst_n;
  assign output_free = !valid_q || l1_rsp_ready;
  assign queue_empty = count_q == '0;
  assign head_word = queue[head_q];

  // Held hits go first, then a new hit, then a miss response in a slot that no hit uses.
  assign pop = output_free && !queue_empty;
  assign push = hit_valid && !(output_free && queue_empty);
  assign miss_take = output_free && queue_empty && !hit_valid && miss_valid;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (output_free) begin
      valid_q <= !queue_empty || hit_valid || miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (!queue_empty) begin
        l1_rsp_hit <= 1'b1;
        {l1_rsp_id, l1_rsp_ppn, l1_rsp_attr, l1_rsp_size} <= head_word;
      end else if (hit_valid) begin
        l1_rsp_hit <= 1'b1;
        {l1_rsp_id, l1_rsp_ppn, l1_rsp_attr, l1_rsp_size} <= {hit_id, hit_ppn, hit_attr, hit_size};
      end else if (miss_valid) begin
        l1_rsp_hit <= miss_hit;
        {l1_rsp_id, l1_rsp_ppn, l1_rsp_attr, l1_rsp_size} <= {miss_id, miss_ppn, miss_attr, miss_size};
      end
    end
  end

  // QUEUE
  assign count_d = count_q + 4'(push) - 4'(pop);
  assign idle_next = count_d == '0;

  always_ff @(posedge clk_array) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      if (pop) begin
        head_q <= head_q + 3'd1;
      end
      count_q <= count_d;
    end
  end

  always_ff @(posedge clk_array) begin
    if (push) begin
      queue[tail_q] <= {hit_id, hit_ppn, hit_attr, hit_size};
    end
  end

  assign busy = !queue_empty;

  // Room for every request in flight is checked at acceptance.
  always_ff @(posedge clk_array) begin
    if (rst_n && push) begin
      assert (count_q < 4'(DEPTH));
    end
  end

endmodule
