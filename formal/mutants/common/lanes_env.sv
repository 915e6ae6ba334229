// expander, lanes and crossbar with every other input free, for the limits that the crossbar miters assume.
// Free inputs are registered at the rising edge, so that they change only there.
module lanes_env
  import evq_pkg::*;
#(
  parameter int LANES = 3,
  parameter bit AGE_ORDER = 1'b0
) (
  input logic clk,
  input logic free_rst,
  input logic [TIME_BITS-1:0] free_granted_time,
  input logic [3:0] free_range_valid,
  input logic [3:0][ARC_BITS-1:0] free_range_start,
  input logic [3:0][4:0] free_range_left,
  input logic [3:0][6:0] free_range_ahead,
  input logic [3:0] free_range_value,
  input logic free_table_write,
  input logic [2:0] free_table_write_bank,
  input logic [7:0] free_table_write_address,
  input logic [63:0] free_table_write_data,
  input logic [PENDING_BANKS-1:0] free_bank_ready,
  input logic [PENDING_BANKS-1:0] free_bank_offer_valid,
  input logic [PENDING_BANKS-1:0][RECORD_BITS-1:0] free_bank_offer_record,
  input logic [PENDING_BANKS-1:0][GEN_BITS-1:0] free_bank_offer_gen,
  input logic free_net_init_valid,
  input logic [NET_BITS-1:0] free_net_init_net,
  input logic free_net_init_value,
  input logic free_scrub_stop,
  input logic free_clear_start
);

  // inputs held from edge to edge
  logic rst;
  logic [TIME_BITS-1:0] granted_time;
  logic [3:0] range_valid;
  logic [ARC_BITS-1:0] range_start [4];
  logic [4:0] range_left [4];
  logic [6:0] range_ahead [4];
  logic [3:0] range_value;
  logic table_write;
  logic [2:0] table_write_bank;
  logic [7:0] table_write_address;
  logic [63:0] table_write_data;
  logic [PENDING_BANKS-1:0] bank_ready;
  logic [PENDING_BANKS-1:0] bank_offer_valid;
  logic [PENDING_BANKS-1:0][RECORD_BITS-1:0] bank_offer_record;
  logic [PENDING_BANKS-1:0][GEN_BITS-1:0] bank_offer_gen;
  logic net_init_valid;
  logic [NET_BITS-1:0] net_init_net;
  logic net_init_value;
  logic scrub_stop;
  logic clear_start;

  always_ff @(posedge clk) begin
    rst <= free_rst;
    granted_time <= free_granted_time;
    range_valid <= free_range_valid;
    for (int e = 0; e < 4; e++) begin
      range_start[e] <= free_range_start[e];
      range_left[e] <= free_range_left[e];
      range_ahead[e] <= free_range_ahead[e];
    end
    range_value <= free_range_value;
    table_write <= free_table_write;
    table_write_bank <= free_table_write_bank;
    table_write_address <= free_table_write_address;
    table_write_data <= free_table_write_data;
    bank_ready <= free_bank_ready;
    bank_offer_valid <= free_bank_offer_valid;
    bank_offer_record <= free_bank_offer_record;
    bank_offer_gen <= free_bank_offer_gen;
    net_init_valid <= free_net_init_valid;
    net_init_net <= free_net_init_net;
    net_init_value <= free_net_init_value;
    scrub_stop <= free_scrub_stop;
    clear_start <= free_clear_start;
  end

  // expander
  logic [LANES-1:0] arc_taken;
  logic head_leaves;
  logic [LANES-1:0] lane_release;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][AGE_BITS-1:0] head_age;
  logic [LANES-1:0][NET_BITS-1:0] head_target;
  logic [LANES-1:0] arc_valid;
  arc_t arc [LANES];
  logic [TIME_BITS-1:0] arc_time [LANES];
  logic expander_busy;

  evq_expander #(
    .LANES(LANES)
  ) u_expander (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .granted_time(granted_time),
    .range_valid(range_valid),
    .range_start(range_start),
    .range_left(range_left),
    .range_ahead(range_ahead),
    .range_value(range_value),
    .arc_taken(arc_taken),
    .head_leaves(head_leaves),
    .table_write(table_write),
    .table_write_bank(table_write_bank),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .lane_release(lane_release),
    .lane_head_valid(head_valid),
    .lane_head_age(head_age),
    .arc_valid(arc_valid),
    .arc(arc),
    .arc_time(arc_time),
    .busy(expander_busy)
  );

  // lanes
  logic [LANES-1:0][LANE_DEPTH:0] entry_valid;
  logic [LANES-1:0][LANE_DEPTH:0][NET_BITS-1:0] entry_target;
  logic [LANES-1:0][LANE_DEPTH:0][AGE_BITS-1:0] entry_age;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] offer_valid;
  logic [LANES-1:0][RECORD_BITS-1:0] offer_record;
  logic [LANES-1:0][GEN_BITS-1:0] offer_gen;
  logic [LANES-1:0][31:0] pending_read;
  logic [LANES-1:0][31:0] pending_recent;
  logic [LANES-1:0][31:0] pending_older;
  logic [LANES-1:0][1:0] pending_use;
  logic [LANES-1:0][NET_BITS-1:0] result_target;
  logic [LANES-1:0] result_write;
  logic [LANES-1:0][31:0] result_entry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    evq_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .granted_time(granted_time),
      .arc_valid(arc_valid[lane]),
      .arc(arc[lane]),
      .arc_time(arc_time[lane]),
      .lane_release(lane_release[lane]),
      .entry_valid(entry_valid[lane]),
      .entry_target(entry_target[lane]),
      .entry_age(entry_age[lane]),
      .head_valid(head_valid[lane]),
      .head_target(head_target[lane]),
      .head_age(head_age[lane]),
      .grant(grant[lane]),
      .offer_valid(offer_valid[lane]),
      .offer_record(offer_record[lane]),
      .offer_gen(offer_gen[lane]),
      .pending_read(pending_read[lane]),
      .pending_recent(pending_recent[lane]),
      .pending_older(pending_older[lane]),
      .pending_use(pending_use[lane]),
      .result_valid(),
      .result_target(result_target[lane]),
      .result_age(),
      .result_write(result_write[lane]),
      .result_entry(result_entry[lane]),
      .result_kind(),
      .result_value(),
      .result_time(),
      .result_in_window(),
      .result_record(),
      .result_gen(),
      .result_cancel(),
      .result_cancel_record(),
      .result_give_back(),
      .busy()
    );
  end

  // crossbar
  evq_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .granted_time(granted_time),
    .entry_valid(entry_valid),
    .entry_target(entry_target),
    .entry_age(entry_age),
    .head_valid(head_valid),
    .head_target(head_target),
    .head_age(head_age),
    .grant(grant),
    .offer_valid(offer_valid),
    .offer_record(offer_record),
    .offer_gen(offer_gen),
    .pending_read(pending_read),
    .pending_recent(pending_recent),
    .pending_older(pending_older),
    .pending_use(pending_use),
    .result_target(result_target),
    .result_write(result_write),
    .result_entry(result_entry),
    .bank_ready(bank_ready),
    .bank_offer_valid(bank_offer_valid),
    .bank_offer_record(bank_offer_record),
    .bank_offer_gen(bank_offer_gen),
    .low_request(),
    .bank_grant(),
    .bank_deciding(),
    .result_lane(),
    .net_init_valid(net_init_valid),
    .net_init_net(net_init_net),
    .net_init_value(net_init_value),
    .net_init_ready(),
    .scrub_stop(scrub_stop),
    .clear_start(clear_start),
    .clear_active(),
    .scrub_idle(),
    .time_limit(),
    .busy()
  );

  // reset held in the first cycle
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (free_rst);
    end
  end

  // how far each held arc lags the next age, per lane in queue order, then the arriving arc and the
  // expander's own stage
  logic [LANES-1:0][LANE_DEPTH+1:0] item_valid;
  logic [LANES-1:0][LANE_DEPTH+1:0][AGE_BITS-1:0] item_lag;
  logic [LANES-1:0][2:0] lane_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_items
    assign lane_count[lane] = g_lane[lane].u_lane.count;

    always_comb begin
      for (int slot = 0; slot < LANE_DEPTH; slot++) begin
        item_valid[lane][slot] = 3'(slot) < g_lane[lane].u_lane.count;
        item_lag[lane][slot] = u_expander.age - g_lane[lane].u_lane.queue[slot].age;
      end
      item_valid[lane][LANE_DEPTH] = arc_valid[lane];
      item_lag[lane][LANE_DEPTH] = u_expander.age - arc[lane].age;
      item_valid[lane][LANE_DEPTH+1] = u_expander.lane_valid[lane];
      item_lag[lane][LANE_DEPTH+1] = u_expander.age - u_expander.lane_age[lane];
    end
  end

  always_comb begin
    if (started && !rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        // the view that the crossbar is given
        assert (head_valid[lane] == (entry_valid[lane][0] || entry_valid[lane][LANE_DEPTH]));
        assert (head_target[lane] == (entry_valid[lane][0] ? entry_target[lane][0] : entry_target[lane][LANE_DEPTH]));
        assert (head_age[lane] == (entry_valid[lane][0] ? entry_age[lane][0] : entry_age[lane][LANE_DEPTH]));
        for (int other = 0; other < LANES; other++) begin
          if (other != lane) begin
            assert (!(entry_valid[lane][LANE_DEPTH] && entry_valid[other][LANE_DEPTH]
                      && (entry_age[lane][LANE_DEPTH] == entry_age[other][LANE_DEPTH])));
            assert (!(u_expander.lane_valid[lane] && u_expander.lane_valid[other]
                      && (u_expander.lane_age[lane] == u_expander.lane_age[other])));
          end
        end

        // credits against what the lane holds
        assert (lane_count[lane] <= 3'(LANE_DEPTH));
        assert (32'(u_expander.credit[lane]) + 32'(lane_count[lane]) + 32'(arc_valid[lane])
                + 32'(u_expander.lane_valid[lane]) == LANE_DEPTH);
        assert (u_expander.available[lane] == (u_expander.credit[lane] != '0));

        if (AGE_ORDER) begin
          // every held arc lags by 1 to 32, by at most 29 while packing runs, and the lane keeps age order
          for (int item = 0; item <= LANE_DEPTH + 1; item++) begin
            if (item_valid[lane][item]) begin
              assert ((item_lag[lane][item] != '0) && (item_lag[lane][item] <= AGE_BITS'(32)));
              assert (u_expander.age_hold || (item_lag[lane][item] <= AGE_BITS'(29)));
              for (int later = item + 1; later <= LANE_DEPTH + 1; later++) begin
                if (item_valid[lane][later]) begin
                  assert (item_lag[lane][later] < item_lag[lane][item]);
                end
              end
            end
          end
          assert (!arc_valid[lane] || (item_lag[lane][LANE_DEPTH] <= AGE_BITS'(6)));
          assert (!u_expander.lane_valid[lane] || (item_lag[lane][LANE_DEPTH+1] <= AGE_BITS'(3)));

          // the limit that the crossbar miter takes, with the base 32 before the next age
          for (int slot = 0; slot <= LANE_DEPTH; slot++) begin
            if (entry_valid[lane][slot]) begin
              assert (6'(entry_age[lane][slot] - (u_expander.age - 6'd32)) < 6'd32);
              for (int later = slot + 1; later <= LANE_DEPTH; later++) begin
                if (entry_valid[lane][later]) begin
                  assert (6'(entry_age[lane][later] - (u_expander.age - 6'd32))
                          > 6'(entry_age[lane][slot] - (u_expander.age - 6'd32)));
                end
              end
            end
          end
        end
      end
    end
  end

endmodule
