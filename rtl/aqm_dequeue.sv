// ---------------------------------------------------------------------------
// aqm_dequeue.sv : dequeue input, count update and forwarding
// ---------------------------------------------------------------------------

module aqm_dequeue (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ready,

  // dequeue update port
  input  logic        update_valid,
  input  logic [7:0]  update_queue,
  input  logic [4:0]  update_port,
  input  logic        update_lossless,
  input  logic        update_pg,
  input  logic [5:0]  update_cells,
  input  logic        update_hdrm,
  input  logic [1:0]  update_pool,

  // input register, taken at edge s
  output logic        taken_valid,
  output logic [3:0]  taken_egress,
  output logic        taken_hdrm,
  output logic        taken_lossless,
  output logic [5:0]  taken_group,
  output logic [1:0]  taken_pool,
  output logic [5:0]  taken_cells,

  // u_deq_deq read port
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [16:0] read_even,
  input  logic [16:0] read_odd,

  // count register, written to both dequeue memories one edge later
  output logic        count_valid,
  output logic [7:0]  count_queue,
  output logic [16:0] count_value,

  // lookup for the request path, memory count read at edge t+1
  input  logic [7:0]  lookup_queue,
  input  logic [16:0] lookup_stored,
  output logic [16:0] lookup_count
);

  // ==========================================================================
  // Input register (edge s)
  // ==========================================================================

  logic [7:0] taken_queue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= update_valid & ready;
    end
    taken_queue    <= update_queue;
    taken_hdrm     <= update_hdrm;
    taken_lossless <= update_lossless;
    taken_group    <= {update_port, update_pg};
    taken_pool     <= update_pool;
    taken_cells    <= update_cells;
  end

  assign taken_egress = taken_queue[7:4];
  assign read_enable  = taken_valid;
  assign read_address = taken_queue[7:1];

  // ==========================================================================
  // Read (edges s+1 and s+2)
  // ==========================================================================

  logic        address_valid;
  logic [7:0]  address_queue;
  logic [5:0]  address_cells;
  logic        data_valid;
  logic [7:0]  data_queue;
  logic [5:0]  data_cells;
  logic [16:0] data_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      address_valid <= 1'b0;
      data_valid    <= 1'b0;
    end else begin
      address_valid <= taken_valid;
      data_valid    <= address_valid;
    end
    address_queue <= taken_queue;
    address_cells <= taken_cells;
    data_queue    <= address_queue;
    data_cells    <= address_cells;
    data_count    <= address_queue[0] ? read_odd : read_even;
  end

  // ==========================================================================
  // Count update (edge s+3)
  // ==========================================================================

  // Updates s-1 to s-3 of the same queue are not in the word read at s+1,
  // so the newest of them is taken instead.
  logic        history1_valid;
  logic [7:0]  history1_queue;
  logic [16:0] history1_value;
  logic        history2_valid;
  logic [7:0]  history2_queue;
  logic [16:0] history2_value;
  logic [16:0] update_base;

  always_comb begin
    if (count_valid && count_queue == data_queue) begin
      update_base = count_value;
    end else if (history1_valid && history1_queue == data_queue) begin
      update_base = history1_value;
    end else if (history2_valid && history2_queue == data_queue) begin
      update_base = history2_value;
    end else begin
      update_base = data_count;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_valid    <= 1'b0;
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      count_valid    <= data_valid;
      history1_valid <= count_valid;
      history2_valid <= history1_valid;
    end
    count_queue    <= data_queue;
    count_value    <= update_base + {11'd0, data_cells};
    history1_queue <= count_queue;
    history1_value <= count_value;
    history2_queue <= history1_queue;
    history2_value <= history1_value;
  end

  // ==========================================================================
  // Request lookup
  // ==========================================================================

  // After edge t+2 the count register and its history hold updates t-1 to
  // t-3, which the memory read at t+1 does not include.
  always_comb begin
    if (count_valid && count_queue == lookup_queue) begin
      lookup_count = count_value;
    end else if (history1_valid && history1_queue == lookup_queue) begin
      lookup_count = history1_value;
    end else if (history2_valid && history2_queue == lookup_queue) begin
      lookup_count = history2_value;
    end else begin
      lookup_count = lookup_stored;
    end
  end

endmodule
