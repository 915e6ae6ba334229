module evq
  import evq_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic clk,
  input  logic rst_n,

  input  logic ing0_valid,
  output logic ing0_ready,
  input  logic [63:0] ing0_data,
  input  logic ing1_valid,
  output logic ing1_ready,
  input  logic [63:0] ing1_data,

  output logic egr0_valid,
  input  logic egr0_ready,
  output logic [63:0] egr0_data,
  output logic egr1_valid,
  input  logic egr1_ready,
  output logic [63:0] egr1_data,
  output logic egr2_valid,
  input  logic egr2_ready,
  output logic [63:0] egr2_data,
  output logic egr3_valid,
  input  logic egr3_ready,
  output logic [63:0] egr3_data,

  output logic ts_req,
  output logic [31:0] ts_req_time,
  input  logic ts_gnt,
  input  logic [31:0] ts_gnt_time,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic rst;

  evq_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  // front
  logic [TIME_BITS-1:0] granted_time;
  logic ingress_hold;
  logic core_busy;
  logic front_busy;
  logic [LANES-1:0] arc_valid;
  arc_t arc [LANES];
  logic [TIME_BITS-1:0] arc_time [LANES];
  logic [LANES-1:0] lane_release;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][AGE_BITS-1:0] head_age;
  logic net_init_valid;
  logic [NET_BITS-1:0] net_init_net;
  logic net_init_value;
  logic net_init_ready;
  logic time_base_valid;
  logic [TIME_BITS-1:0] time_base_time;
  logic time_base_ready;
  logic [1:0] step_done_valid;
  logic [TIME_BITS-1:0] step_done_time [2];
  logic [1:0] late_valid;
  status_t late_status [2];
  logic [1:0] late_ready;

  evq_front #(
    .LANES(LANES)
  ) u_front (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ing0_valid(ing0_valid),
    .ing0_ready(ing0_ready),
    .ing0_data(ing0_data),
    .ing1_valid(ing1_valid),
    .ing1_ready(ing1_ready),
    .ing1_data(ing1_data),
    .granted_time(granted_time),
    .ingress_hold(ingress_hold),
    .core_busy(core_busy),
    .front_busy(front_busy),
    .arc_valid(arc_valid),
    .arc(arc),
    .arc_time(arc_time),
    .lane_release(lane_release),
    .lane_head_valid(head_valid),
    .lane_head_age(head_age),
    .net_init_valid(net_init_valid),
    .net_init_net(net_init_net),
    .net_init_value(net_init_value),
    .net_init_ready(net_init_ready),
    .time_base_valid(time_base_valid),
    .time_base_time(time_base_time),
    .time_base_ready(time_base_ready),
    .step_done_valid(step_done_valid),
    .step_done_time(step_done_time),
    .late_valid(late_valid),
    .late_status(late_status),
    .late_ready(late_ready)
  );

  // lanes
  logic [LANES-1:0][LANE_DEPTH:0] entry_valid;
  logic [LANES-1:0][LANE_DEPTH:0][NET_BITS-1:0] entry_target;
  logic [LANES-1:0][LANE_DEPTH:0][AGE_BITS-1:0] entry_age;
  logic [LANES-1:0][NET_BITS-1:0] head_target;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] offer_valid;
  logic [LANES-1:0][RECORD_BITS-1:0] offer_record;
  logic [LANES-1:0][GEN_BITS-1:0] offer_gen;
  logic [LANES-1:0][31:0] pending_read;
  logic [LANES-1:0][31:0] pending_recent;
  logic [LANES-1:0][31:0] pending_older;
  logic [LANES-1:0][1:0] pending_use;
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0][NET_BITS-1:0] result_target;
  logic [LANES-1:0][AGE_BITS-1:0] result_age;
  logic [LANES-1:0] result_write;
  logic [LANES-1:0][31:0] result_entry;
  logic [LANES-1:0][1:0] result_kind;
  logic [LANES-1:0] result_value;
  logic [LANES-1:0][TIME_BITS-1:0] result_time;
  logic [LANES-1:0] result_in_window;
  logic [LANES-1:0][RECORD_BITS-1:0] result_record;
  logic [LANES-1:0][GEN_BITS-1:0] result_gen;
  logic [LANES-1:0] result_cancel;
  logic [LANES-1:0][RECORD_BITS-1:0] result_cancel_record;
  logic [LANES-1:0] result_give_back;
  logic [LANES-1:0] lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    evq_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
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
      .result_valid(result_valid[lane]),
      .result_target(result_target[lane]),
      .result_age(result_age[lane]),
      .result_write(result_write[lane]),
      .result_entry(result_entry[lane]),
      .result_kind(result_kind[lane]),
      .result_value(result_value[lane]),
      .result_time(result_time[lane]),
      .result_in_window(result_in_window[lane]),
      .result_record(result_record[lane]),
      .result_gen(result_gen[lane]),
      .result_cancel(result_cancel[lane]),
      .result_cancel_record(result_cancel_record[lane]),
      .result_give_back(result_give_back[lane]),
      .busy(lane_busy[lane])
    );
  end

  // pending banks
  logic [PENDING_BANKS-1:0] bank_ready;
  logic [PENDING_BANKS-1:0] bank_offer_valid;
  logic [PENDING_BANKS-1:0][RECORD_BITS-1:0] bank_offer_record;
  logic [PENDING_BANKS-1:0][GEN_BITS-1:0] bank_offer_gen;
  logic [WHEEL_BANKS-1:0] low_request;
  logic [PENDING_BANKS-1:0] bank_grant;
  logic [PENDING_BANKS-1:0] bank_deciding;
  logic [PENDING_BANKS-1:0][LANES-1:0] result_lane;
  logic clear_start;
  logic clear_active;
  logic scrub_idle;
  logic [TIME_BITS-1:0] time_limit;
  logic crossbar_busy;

  evq_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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
    .low_request(low_request),
    .bank_grant(bank_grant),
    .bank_deciding(bank_deciding),
    .result_lane(result_lane),
    .net_init_valid(net_init_valid),
    .net_init_net(net_init_net),
    .net_init_value(net_init_value),
    .net_init_ready(net_init_ready),
    .scrub_stop(time_base_valid),
    .clear_start(clear_start),
    .clear_active(clear_active),
    .scrub_idle(scrub_idle),
    .time_limit(time_limit),
    .busy(crossbar_busy)
  );

  // wheel banks and egress
  logic flush;
  logic marker_go;
  logic [WHEEL_BANKS-1:0] marker_space;
  logic [WHEEL_BANKS-1:0][1:0] late_take;
  logic [WHEEL_BANKS-1:0] bank_idle;
  logic [WHEEL_BANKS-1:0] wheel_busy;
  logic [WHEEL_BANKS-1:0] event_issued;
  logic [WHEEL_BANKS-1:0] earliest_valid;
  logic [WHEEL_BANKS-1:0][TIME_BITS-1:0] earliest_time;
  logic [WHEEL_BANKS-1:0] egress_valid;
  logic [WHEEL_BANKS-1:0] egress_ready;
  logic [WHEEL_BANKS-1:0][63:0] egress_data;
  status_t [1:0] late_status_packed;

  assign late_status_packed[0] = late_status[0];
  assign late_status_packed[1] = late_status[1];

  for (genvar bank = 0; bank < WHEEL_BANKS; bank++) begin : g_wheel
    evq_wheel_bank #(
      .LANES(LANES),
      .BANK(bank)
    ) u_wheel (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .granted_time(granted_time),
      .flush(flush),
      .result_target(result_target),
      .result_age(result_age),
      .result_kind(result_kind),
      .result_value(result_value),
      .result_time(result_time),
      .result_in_window(result_in_window),
      .result_record(result_record),
      .result_gen(result_gen),
      .result_cancel(result_cancel),
      .result_cancel_record(result_cancel_record),
      .result_give_back(result_give_back),
      .result_lane({result_lane[bank+4], result_lane[bank]}),
      .low_request(low_request[bank]),
      .bank_grant({bank_grant[bank+4], bank_grant[bank]}),
      .bank_deciding({bank_deciding[bank+4], bank_deciding[bank]}),
      .bank_ready({bank_ready[bank+4], bank_ready[bank]}),
      .offer_valid({bank_offer_valid[bank+4], bank_offer_valid[bank]}),
      .offer_record({bank_offer_record[bank+4], bank_offer_record[bank]}),
      .offer_gen({bank_offer_gen[bank+4], bank_offer_gen[bank]}),
      .marker_go(marker_go),
      .marker_space(marker_space[bank]),
      .late_valid(late_valid),
      .late_status(late_status_packed),
      .late_take(late_take[bank]),
      .idle(bank_idle[bank]),
      .busy(wheel_busy[bank]),
      .event_issued(event_issued[bank]),
      .earliest_valid(earliest_valid[bank]),
      .earliest_time(earliest_time[bank]),
      .egress_valid(egress_valid[bank]),
      .egress_ready(egress_ready[bank]),
      .egress_data(egress_data[bank])
    );
  end

  always_comb begin
    late_ready = '0;
    for (int bank = 0; bank < WHEEL_BANKS; bank++) begin
      late_ready = late_ready | late_take[bank];
    end
  end

  assign egress_ready = {egr3_ready, egr2_ready, egr1_ready, egr0_ready};
  assign egr0_valid = egress_valid[0];
  assign egr1_valid = egress_valid[1];
  assign egr2_valid = egress_valid[2];
  assign egr3_valid = egress_valid[3];
  assign egr0_data = egress_data[0];
  assign egr1_data = egress_data[1];
  assign egr2_data = egress_data[2];
  assign egr3_data = egress_data[3];

  assign core_busy = (|lane_busy) || crossbar_busy || (|wheel_busy);

  // time synchronization
  logic [1:0][TIME_BITS-1:0] step_done_time_packed;

  assign step_done_time_packed[0] = step_done_time[0];
  assign step_done_time_packed[1] = step_done_time[1];

  evq_timesync u_timesync (
    .clk(clk),
    .rst(rst),
    .granted_time(granted_time),
    .ts_req(ts_req),
    .ts_req_time(ts_req_time),
    .ts_gnt(ts_gnt),
    .ts_gnt_time(ts_gnt_time),
    .step_done_valid(step_done_valid),
    .step_done_time(step_done_time_packed),
    .time_base_valid(time_base_valid),
    .time_base_time(time_base_time),
    .time_base_ready(time_base_ready),
    .front_busy(front_busy),
    .core_busy(core_busy),
    .late_valid(late_valid),
    .bank_idle(bank_idle),
    .marker_space(marker_space),
    .event_issued(event_issued),
    .earliest_valid(earliest_valid),
    .earliest_time(earliest_time),
    .clear_active(clear_active),
    .scrub_idle(scrub_idle),
    .time_limit(time_limit),
    .marker_go(marker_go),
    .clear_start(clear_start),
    .flush(flush),
    .ingress_hold(ingress_hold)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
