module evq_fanout
  import evq_pkg::*;
#(
  parameter int RANGE_DEPTH = 4,
  parameter int COUNT_BITS = 5,
  parameter int AHEAD_BITS = 7,
  parameter int LANES = 4
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic [1:0] change_valid,
  input logic [NET_BITS-1:0] change_net [2],
  input logic [1:0] change_value,
  input logic [1:0] change_present,
  input logic [1:0] change_older [2],
  input logic [1:0] change_skip,
  output logic [1:0] change_take,
  input logic block,

  input logic table_write,
  input logic table_write_bank,
  input logic [7:0] table_write_address,
  input logic [63:0] table_write_data,

  output logic [RANGE_DEPTH-1:0] range_valid,
  output logic [ARC_BITS-1:0] range_start [RANGE_DEPTH],
  output logic [COUNT_BITS-1:0] range_left [RANGE_DEPTH],
  output logic [AHEAD_BITS-1:0] range_ahead [RANGE_DEPTH],
  output logic [RANGE_DEPTH-1:0] range_value,
  input logic [LANES-1:0] arc_taken,
  input logic head_leaves,

  output logic busy
);

  localparam int OCCUPANCY_BITS = $clog2(RANGE_DEPTH + 1);

  // stage registers
  logic [1:0] read_valid;
  logic read_first;
  logic [1:0] read_bank;
  logic [1:0] read_entry [2];
  logic [1:0] read_value;

  // room in the range queue for every lookup in flight, counting a head range that surely empties this cycle
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [OCCUPANCY_BITS:0] reserved;
  logic room_one;
  logic room_two;

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < RANGE_DEPTH; i++) begin
      occupancy = occupancy + OCCUPANCY_BITS'(range_valid[i]);
    end
  end

  assign reserved = (OCCUPANCY_BITS + 1)'(occupancy) + (OCCUPANCY_BITS + 1)'(read_valid[0]) + (OCCUPANCY_BITS + 1)'(read_valid[1]);
  assign room_one = reserved < (OCCUPANCY_BITS + 1)'(RANGE_DEPTH) || (head_leaves && reserved == (OCCUPANCY_BITS + 1)'(RANGE_DEPTH));
  assign room_two = reserved < (OCCUPANCY_BITS + 1)'(RANGE_DEPTH - 1) || (head_leaves && reserved == (OCCUPANCY_BITS + 1)'(RANGE_DEPTH - 1));

  // the older head goes first, the other one in the same cycle only if it is next in ingress order
  logic [1:0] request;
  logic [1:0] bank;
  logic first;
  logic first_take;
  logic first_leaves;
  logic second_take;

  assign request = change_valid & {2{!block}};
  assign bank[0] = change_net[0][10];
  assign bank[1] = change_net[1][10];

  assign first = !change_present[0] || change_older[0] != 2'd0;
  assign first_take = request[first] && room_one;
  assign first_leaves = first_take || change_skip[first];
  assign second_take = request[!first] && change_older[!first] == 2'd1 && first_leaves && (first_take ? (bank[1] != bank[0] && room_two) : room_one);

  assign change_take[0] = first ? second_take : first_take;
  assign change_take[1] = first ? first_take : second_take;

  // fanout tables
  logic [1:0] table_enable;
  logic [1:0] table_store;
  logic [7:0] table_address [2];
  logic [63:0] table_data [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      table_store[b] = table_write && table_write_bank == 1'(b);
      table_enable[b] = table_store[b] || (change_take[0] && bank[0] == 1'(b)) || (change_take[1] && bank[1] == 1'(b));
      if (table_write) begin
        table_address[b] = table_write_address;
      end else if (change_valid[first] && bank[first] == 1'(b)) begin
        table_address[b] = change_net[first][9:2];
      end else begin
        table_address[b] = change_net[!first][9:2];
      end
    end
  end

  evq_sram_1p u_table0 (
    .clk(clk),
    .enable(table_enable[0]),
    .write(table_store[0]),
    .address(table_address[0]),
    .write_data(table_write_data),
    .read_data(table_data[0]),
    .scan_en(scan_en)
  );

  evq_sram_1p u_table1 (
    .clk(clk),
    .enable(table_enable[1]),
    .write(table_store[1]),
    .address(table_address[1]),
    .write_data(table_write_data),
    .read_data(table_data[1]),
    .scan_en(scan_en)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 2'b00;
    end else begin
      read_valid <= change_take;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= first;
    for (int s = 0; s < 2; s++) begin
      read_bank[s] <= bank[s];
      read_entry[s] <= change_net[s][1:0];
      read_value[s] <= change_value[s];
    end
  end

  // entry select
  logic [15:0] entry [2];
  logic [1:0] enqueue;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      entry[s] = table_data[read_bank[s]][16 * read_entry[s] +: 16];
      enqueue[s] = read_valid[s] && entry[s][15:11] != '0;
    end
  end

  // range queue: a range knows how many older arcs lie ahead of it, so entries never move
  logic [AHEAD_BITS-1:0] queued;
  logic [AHEAD_BITS-1:0] older_ahead;
  logic [AHEAD_BITS-1:0] newer_ahead;
  logic [AHEAD_BITS-1:0] older_count;
  logic [AHEAD_BITS-1:0] newer_count;
  logic [RANGE_DEPTH-1:0] free_one;
  logic [RANGE_DEPTH-1:0] free_two;
  logic [RANGE_DEPTH-1:0] write_older;
  logic [RANGE_DEPTH-1:0] write_newer;
  logic [RANGE_DEPTH-1:0] leaving;
  logic [COUNT_BITS-1:0] used [RANGE_DEPTH][LANES + 1];

  // the lowest free entry and the one after it
  always_comb begin
    free_one = '0;
    free_two = '0;
    for (int e = RANGE_DEPTH - 1; e >= 0; e--) begin
      if (!range_valid[e]) begin
        free_two = free_one;
        free_one = '0;
        free_one[e] = 1'b1;
      end
    end
  end

  assign older_count = enqueue[read_first] ? AHEAD_BITS'(entry[read_first][15:11]) : '0;
  assign newer_count = enqueue[!read_first] ? AHEAD_BITS'(entry[!read_first][15:11]) : '0;
  assign write_older = enqueue[read_first] ? free_one : '0;
  assign write_newer = !enqueue[!read_first] ? '0 : (enqueue[read_first] ? free_two : free_one);

  // arcs taken by the expander this cycle, a thermometer code; the outcome for every count is formed ahead of it
  logic [LANES:0] take_is;
  logic [AHEAD_BITS-1:0] queued_less [LANES + 1];
  logic [AHEAD_BITS-1:0] ahead_after [RANGE_DEPTH][LANES + 1];
  logic [ARC_BITS-1:0] start_after [RANGE_DEPTH][LANES + 1];
  logic [COUNT_BITS-1:0] left_after [RANGE_DEPTH][LANES + 1];
  logic [LANES:0] leave_after [RANGE_DEPTH];
  logic [AHEAD_BITS-1:0] next_ahead [RANGE_DEPTH];
  logic [ARC_BITS-1:0] next_start [RANGE_DEPTH];
  logic [COUNT_BITS-1:0] next_left [RANGE_DEPTH];

  always_comb begin
    take_is[0] = !arc_taken[0];
    take_is[LANES] = arc_taken[LANES - 1];
    for (int j = 1; j < LANES; j++) begin
      take_is[j] = arc_taken[j - 1] && !arc_taken[j];
    end
  end

  always_comb begin
    for (int j = 0; j <= LANES; j++) begin
      queued_less[j] = queued - AHEAD_BITS'(j);
      for (int e = 0; e < RANGE_DEPTH; e++) begin
        if (range_ahead[e] >= AHEAD_BITS'(j)) begin
          used[e][j] = '0;
        end else begin
          used[e][j] = COUNT_BITS'(j) - range_ahead[e][COUNT_BITS-1:0];
        end
        ahead_after[e][j] = range_ahead[e] - AHEAD_BITS'(j) + AHEAD_BITS'(used[e][j]);
        start_after[e][j] = range_start[e] + ARC_BITS'(used[e][j]);
        left_after[e][j] = range_left[e] - used[e][j];
        leave_after[e][j] = range_ahead[e] + AHEAD_BITS'(range_left[e]) <= AHEAD_BITS'(j);
      end
    end
    for (int e = 0; e < RANGE_DEPTH; e++) begin
      next_ahead[e] = '0;
      next_start[e] = '0;
      next_left[e] = '0;
      leaving[e] = 1'b0;
      for (int j = 0; j <= LANES; j++) begin
        if (take_is[j]) begin
          next_ahead[e] = next_ahead[e] | ahead_after[e][j];
          next_start[e] = next_start[e] | start_after[e][j];
          next_left[e] = next_left[e] | left_after[e][j];
          leaving[e] = leaving[e] | leave_after[e][j];
        end
      end
    end
  end

  // position of new ranges behind the arcs still queued
  logic [AHEAD_BITS-1:0] next_queued;
  logic [AHEAD_BITS-1:0] both_count;

  assign both_count = older_count + newer_count;

  always_comb begin
    older_ahead = '0;
    newer_ahead = '0;
    next_queued = '0;
    for (int j = 0; j <= LANES; j++) begin
      if (take_is[j]) begin
        older_ahead = older_ahead | queued_less[j];
        newer_ahead = newer_ahead | (queued_less[j] + older_count);
        next_queued = next_queued | (queued_less[j] + both_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
      range_valid <= '0;
    end else begin
      queued <= next_queued;
      range_valid <= (range_valid & ~leaving) | write_older | write_newer;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RANGE_DEPTH; e++) begin
      if (write_older[e]) begin
        range_start[e] <= entry[read_first][10:0];
        range_left[e] <= entry[read_first][15:11];
        range_ahead[e] <= older_ahead;
        range_value[e] <= read_value[read_first];
      end else if (write_newer[e]) begin
        range_start[e] <= entry[!read_first][10:0];
        range_left[e] <= entry[!read_first][15:11];
        range_ahead[e] <= newer_ahead;
        range_value[e] <= read_value[!read_first];
      end else begin
        range_start[e] <= next_start[e];
        range_left[e] <= next_left[e];
        range_ahead[e] <= next_ahead[e];
      end
    end
  end

  assign busy = |read_valid | |range_valid;

endmodule
