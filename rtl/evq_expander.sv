module evq_expander
  import evq_pkg::*;
#(
  parameter int LANES = 4,
  parameter int RANGE_DEPTH = 4,
  parameter int COUNT_BITS = 5,
  parameter int AHEAD_BITS = 7
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [TIME_BITS-1:0] granted_time,

  input logic [RANGE_DEPTH-1:0] range_valid,
  input logic [ARC_BITS-1:0] range_start [RANGE_DEPTH],
  input logic [COUNT_BITS-1:0] range_left [RANGE_DEPTH],
  input logic [AHEAD_BITS-1:0] range_ahead [RANGE_DEPTH],
  input logic [RANGE_DEPTH-1:0] range_value,
  output logic [LANES-1:0] arc_taken,
  output logic head_leaves,

  input logic table_write,
  input logic [2:0] table_write_bank,
  input logic [7:0] table_write_address,
  input logic [63:0] table_write_data,

  input logic [LANES-1:0] lane_release,
  input logic [LANES-1:0] lane_head_valid,
  input logic [LANES-1:0][AGE_BITS-1:0] lane_head_age,
  output logic [LANES-1:0] arc_valid,
  output arc_t arc [LANES],
  output logic [TIME_BITS-1:0] arc_time [LANES],

  output logic busy
);

  localparam int SLOT_BITS = $clog2(LANES + 1);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int CREDIT_BITS = $clog2(LANE_DEPTH + 1);

  // slot k is the k-th next arc in ingress order
  logic [RANGE_DEPTH-1:0] hit [LANES];
  logic [2:0] step [LANES][RANGE_DEPTH];
  logic [LANES-1:0] slot_valid;
  logic [2:0] slot_bank [LANES];
  logic [ARC_BITS-1:0] slot_address [LANES];
  logic [LANES-1:0] slot_value;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      slot_bank[k] = '0;
      slot_address[k] = '0;
      slot_value[k] = 1'b0;
      for (int e = 0; e < RANGE_DEPTH; e++) begin
        step[k][e] = 3'(k) - range_ahead[e][2:0];
        hit[k][e] = range_valid[e] && range_ahead[e] <= AHEAD_BITS'(k) && COUNT_BITS'(step[k][e]) < range_left[e];
        if (hit[k][e]) begin
          slot_bank[k] = slot_bank[k] | (range_start[e][2:0] + step[k][e]);
          slot_address[k] = slot_address[k] | (range_start[e] + ARC_BITS'(step[k][e]));
          slot_value[k] = slot_value[k] | range_value[e];
        end
      end
      slot_valid[k] = |hit[k];
    end
  end

  // lane order from the rotating start
  logic [CREDIT_BITS-1:0] credit [LANES];
  logic [LANE_BITS-1:0] start;
  logic [LANES-1:0] available;
  logic [LANE_BITS-1:0] distance [LANES];
  logic [SLOT_BITS-1:0] rank [LANES];
  logic [SLOT_BITS-1:0] lanes_available;

  always_comb begin
    lanes_available = '0;
    for (int l = 0; l < LANES; l++) begin
      lanes_available = lanes_available + SLOT_BITS'(available[l]);
      if (LANE_BITS'(l) >= start) begin
        distance[l] = LANE_BITS'(l) - start;
      end else begin
        distance[l] = LANE_BITS'(l + LANES) - start;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      rank[l] = '0;
      for (int m = 0; m < LANES; m++) begin
        if (available[m] && distance[m] < distance[l]) begin
          rank[l] = rank[l] + SLOT_BITS'(1);
        end
      end
    end
  end

  // pack in age order, stop at the first delay bank clash
  logic [LANES-1:0] pack;
  logic [SLOT_BITS-1:0] packed_count;
  logic going;
  logic clash;
  logic age_hold;

  always_comb begin
    going = !age_hold;
    packed_count = '0;
    for (int k = 0; k < LANES; k++) begin
      clash = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (slot_bank[j] == slot_bank[k]) begin
          clash = 1'b1;
        end
      end
      going = going && slot_valid[k] && !clash && SLOT_BITS'(k) < lanes_available;
      pack[k] = going;
      packed_count = packed_count + SLOT_BITS'(going);
    end
  end

  // the arcs of one range lie in different banks, so a head range that fits the free lanes leaves whole
  always_comb begin
    head_leaves = 1'b0;
    for (int e = 0; e < RANGE_DEPTH; e++) begin
      if (!age_hold && range_valid[e] && range_ahead[e] == '0 && range_left[e] <= COUNT_BITS'(LANES) && SLOT_BITS'(range_left[e]) <= lanes_available) begin
        head_leaves = 1'b1;
      end
    end
  end

  assign arc_taken = pack;

  // delay tables
  logic [7:0] delay_read;
  logic [7:0] delay_store;
  logic [7:0] delay_enable;
  logic [7:0] delay_address [8];
  logic [63:0] delay_data [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      delay_read[b] = 1'b0;
      delay_address[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (pack[k] && slot_bank[k] == 3'(b)) begin
          delay_read[b] = 1'b1;
          delay_address[b] = delay_address[b] | slot_address[k][10:3];
        end
      end
      delay_store[b] = table_write && table_write_bank == 3'(b);
      delay_enable[b] = delay_read[b] || delay_store[b];
      if (table_write) begin
        delay_address[b] = table_write_address;
      end
    end
  end

  evq_sram_1p u_delay0 (
    .clk(clk),
    .enable(delay_enable[0]),
    .write(delay_store[0]),
    .address(delay_address[0]),
    .write_data(table_write_data),
    .read_data(delay_data[0]),
    .scan_en(scan_en)
  );

  evq_sram_1p u_delay1 (
    .clk(clk),
    .enable(delay_enable[1]),
    .write(delay_store[1]),
    .address(delay_address[1]),
    .write_data(table_write_data),
    .read_data(delay_data[1]),
    .scan_en(scan_en)
  );

  evq_sram_1p u_delay2 (
    .clk(clk),
    .enable(delay_enable[2]),
    .write(delay_store[2]),
    .address(delay_address[2]),
    .write_data(table_write_data),
    .read_data(delay_data[2]),
    .scan_en(scan_en)
  );

  evq_sram_1p u_delay3 (
    .clk(clk),
    .enable(delay_enable[3]),
    .write(delay_store[3]),
    .address(delay_address[3]),
    .write_data(table_write_data),
    .read_data(delay_data[3]),
    .scan_en(scan_en)
  );

  evq_sram_1p u_delay4 (
    .clk(clk),
    .enable(delay_enable[4]),
    .write(delay_store[4]),
    .address(delay_address[4]),
    .write_data(table_write_data),
    .read_data(delay_data[4]),
    .scan_en(scan_en)
  );

  evq_sram_1p u_delay5 (
    .clk(clk),
    .enable(delay_enable[5]),
    .write(delay_store[5]),
    .address(delay_address[5]),
    .write_data(table_write_data),
    .read_data(delay_data[5]),
    .scan_en(scan_en)
  );

  evq_sram_1p u_delay6 (
    .clk(clk),
    .enable(delay_enable[6]),
    .write(delay_store[6]),
    .address(delay_address[6]),
    .write_data(table_write_data),
    .read_data(delay_data[6]),
    .scan_en(scan_en)
  );

  evq_sram_1p u_delay7 (
    .clk(clk),
    .enable(delay_enable[7]),
    .write(delay_store[7]),
    .address(delay_address[7]),
    .write_data(table_write_data),
    .read_data(delay_data[7]),
    .scan_en(scan_en)
  );

  // lane assignment, the k-th free lane from start takes slot k
  logic [LANES-1:0] pack_last;
  logic [LANES-1:0] lane_take;
  logic [LANES-1:0] last_take;
  logic [LANE_BITS-1:0] next_start;
  logic [2:0] next_bank [LANES];
  logic [LANES-1:0] next_value;
  logic [AGE_BITS-1:0] next_age [LANES];
  logic [AGE_BITS-1:0] age;

  assign pack_last = pack & ~(pack >> 1);

  always_comb begin
    next_start = start;
    for (int l = 0; l < LANES; l++) begin
      lane_take[l] = 1'b0;
      last_take[l] = 1'b0;
      next_bank[l] = '0;
      next_value[l] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (rank[l] == SLOT_BITS'(k)) begin
          lane_take[l] = available[l] && pack[k];
          last_take[l] = available[l] && pack_last[k];
          next_bank[l] = slot_bank[k];
          next_value[l] = slot_value[k];
        end
      end
      next_age[l] = age + AGE_BITS'(rank[l]);
      if (last_take[l]) begin
        next_start = (l == LANES - 1) ? '0 : LANE_BITS'(l + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= '0;
      age <= '0;
    end else begin
      start <= next_start;
      age <= age + AGE_BITS'(packed_count);
    end
  end

  // ages are compared modulo 2^AGE_BITS, so packing holds while a lane head lags the next age by LAG_LIMIT or more.
  // The hold acts a cycle late and two packs can land meanwhile, so waiting ages never span half the range
  localparam int LAG_LIMIT = (1 << (AGE_BITS - 1)) + 1 - 2 * LANES;

  logic [AGE_BITS-1:0] lag [LANES];
  logic [LANES-1:0] lagging;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lag[l] = age - lane_head_age[l];
      lagging[l] = lane_head_valid[l] && lag[l] >= AGE_BITS'(LAG_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age_hold <= 1'b0;
    end else begin
      age_hold <= |lagging;
    end
  end

  // lane credits, with a registered copy of which lanes have one
  logic [CREDIT_BITS-1:0] next_credit [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      next_credit[l] = credit[l] - CREDIT_BITS'(lane_take[l]) + CREDIT_BITS'(lane_release[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        credit[l] <= CREDIT_BITS'(LANE_DEPTH);
        available[l] <= 1'b1;
      end else begin
        credit[l] <= next_credit[l];
        available[l] <= next_credit[l] != '0;
      end
    end
  end

  // delay words to lanes
  logic [LANES-1:0] lane_valid;
  logic [7:0] lane_select [LANES];
  logic [LANES-1:0] lane_value;
  logic [AGE_BITS-1:0] lane_age [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      arc_valid <= '0;
    end else begin
      lane_valid <= lane_take;
      arc_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_select[l] <= 8'd1 << next_bank[l];
      lane_value[l] <= next_value[l];
      lane_age[l] <= next_age[l];
    end
  end

  logic [63:0] lane_word [LANES];
  logic [DELAY_BITS-1:0] lane_delay [LANES];
  logic [DELAY_BITS:0] lane_sum [LANES];
  logic [TIME_BITS-DELAY_BITS-1:0] granted_next;

  // event time G + delay as a 16-bit add, the upper half picked from G and G + 1 by its carry
  assign granted_next = granted_time[TIME_BITS-1:DELAY_BITS] + 1'b1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_word[l] = '0;
      for (int b = 0; b < 8; b++) begin
        if (lane_select[l][b]) begin
          lane_word[l] = lane_word[l] | delay_data[b];
        end
      end
      lane_delay[l] = lane_value[l] ? lane_word[l][15:0] : lane_word[l][31:16];
      lane_sum[l] = {1'b0, granted_time[DELAY_BITS-1:0]} + {1'b0, lane_delay[l]};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      arc[l].age <= lane_age[l];
      arc[l].target <= lane_word[l][58:48];
      arc[l].value <= lane_value[l];
      arc[l].inertial <= lane_word[l][59];
      arc[l].rise <= lane_word[l][15:0];
      arc[l].fall <= lane_word[l][31:16];
      arc[l].reject <= lane_word[l][47:32];
      arc_time[l] <= {lane_sum[l][DELAY_BITS] ? granted_next : granted_time[TIME_BITS-1:DELAY_BITS],
                      lane_sum[l][DELAY_BITS-1:0]};
    end
  end

  assign busy = |lane_valid | |arc_valid;

endmodule
