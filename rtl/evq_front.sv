module evq_front
  import evq_pkg::*;
#(
  parameter int LANES = 4
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic ing0_valid,
  output logic ing0_ready,
  input logic [63:0] ing0_data,
  input logic ing1_valid,
  output logic ing1_ready,
  input logic [63:0] ing1_data,

  input logic [TIME_BITS-1:0] granted_time,
  input logic ingress_hold,
  input logic core_busy,
  output logic front_busy,

  output logic [LANES-1:0] arc_valid,
  output arc_t arc [LANES],
  output logic [TIME_BITS-1:0] arc_time [LANES],
  input logic [LANES-1:0] lane_release,
  input logic [LANES-1:0] lane_head_valid,
  input logic [LANES-1:0][AGE_BITS-1:0] lane_head_age,

  output logic net_init_valid,
  output logic [NET_BITS-1:0] net_init_net,
  output logic net_init_value,
  input logic net_init_ready,

  output logic time_base_valid,
  output logic [TIME_BITS-1:0] time_base_time,
  input logic time_base_ready,

  output logic [1:0] step_done_valid,
  output logic [TIME_BITS-1:0] step_done_time [2],

  output logic [1:0] late_valid,
  output status_t late_status [2],
  input logic [1:0] late_ready
);

  localparam int RANGE_DEPTH = 4;
  localparam int COUNT_BITS = 5;
  localparam int AHEAD_BITS = 7;

  // ingress streams
  logic [1:0] change_valid;
  logic [NET_BITS-1:0] change_net [2];
  logic [1:0] change_value;
  logic [1:0] change_take;
  logic [1:0] config_valid;
  logic [2:0] config_type [2];
  logic [63:0] config_data [2];
  logic [1:0] config_take;
  logic [1:0] ingress_busy;
  logic [1:0] skid_count [2];
  logic [1:0] captured;
  logic [1:0] present;
  logic [1:0] head_older [2];
  logic [1:0] skip;
  logic [1:0] pop;
  logic [1:0] older_than_stream0;
  logic [1:0] older_than_stream1;
  logic config_busy;

  // beats of the other stream that were taken before a new beat, stream 0 first in one cycle
  assign older_than_stream0 = skid_count[1];
  assign older_than_stream1 = skid_count[0] + 2'(captured[0]);

  evq_ingress u_ingress0 (
    .clk(clk),
    .rst(rst),
    .in_valid(ing0_valid),
    .in_ready(ing0_ready),
    .in_data(ing0_data),
    .ingress_hold(ingress_hold),
    .config_busy(config_busy),
    .other_config(config_valid[1]),
    .granted_time(granted_time),
    .other_older(older_than_stream0),
    .other_pop(pop[1]),
    .skid_count(skid_count[0]),
    .captured(captured[0]),
    .present(present[0]),
    .head_older(head_older[0]),
    .skip(skip[0]),
    .pop(pop[0]),
    .change_valid(change_valid[0]),
    .change_net(change_net[0]),
    .change_value(change_value[0]),
    .change_take(change_take[0]),
    .config_valid(config_valid[0]),
    .config_type(config_type[0]),
    .config_data(config_data[0]),
    .config_take(config_take[0]),
    .step_done_valid(step_done_valid[0]),
    .step_done_time(step_done_time[0]),
    .late_valid(late_valid[0]),
    .late_status(late_status[0]),
    .late_ready(late_ready[0]),
    .busy(ingress_busy[0])
  );

  evq_ingress u_ingress1 (
    .clk(clk),
    .rst(rst),
    .in_valid(ing1_valid),
    .in_ready(ing1_ready),
    .in_data(ing1_data),
    .ingress_hold(ingress_hold),
    .config_busy(config_busy),
    .other_config(config_valid[0]),
    .granted_time(granted_time),
    .other_older(older_than_stream1),
    .other_pop(pop[0]),
    .skid_count(skid_count[1]),
    .captured(captured[1]),
    .present(present[1]),
    .head_older(head_older[1]),
    .skip(skip[1]),
    .pop(pop[1]),
    .change_valid(change_valid[1]),
    .change_net(change_net[1]),
    .change_value(change_value[1]),
    .change_take(change_take[1]),
    .config_valid(config_valid[1]),
    .config_type(config_type[1]),
    .config_data(config_data[1]),
    .config_take(config_take[1]),
    .step_done_valid(step_done_valid[1]),
    .step_done_time(step_done_time[1]),
    .late_valid(late_valid[1]),
    .late_status(late_status[1]),
    .late_ready(late_ready[1]),
    .busy(ingress_busy[1])
  );

  // configuration
  logic block;
  logic front_work;
  logic fanout_write;
  logic fanout_write_bank;
  logic [7:0] fanout_write_address;
  logic [63:0] fanout_write_data;
  logic delay_write;
  logic [2:0] delay_write_bank;
  logic [7:0] delay_write_address;
  logic [63:0] delay_write_data;

  evq_config u_config (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .config_valid(config_valid),
    .config_type(config_type),
    .config_data(config_data),
    .config_take(config_take),
    .front_work(front_work),
    .core_busy(core_busy),
    .ingress_hold(ingress_hold),
    .block(block),
    .fanout_write(fanout_write),
    .fanout_write_bank(fanout_write_bank),
    .fanout_write_address(fanout_write_address),
    .fanout_write_data(fanout_write_data),
    .delay_write(delay_write),
    .delay_write_bank(delay_write_bank),
    .delay_write_address(delay_write_address),
    .delay_write_data(delay_write_data),
    .net_init_valid(net_init_valid),
    .net_init_net(net_init_net),
    .net_init_value(net_init_value),
    .net_init_ready(net_init_ready),
    .time_base_valid(time_base_valid),
    .time_base_time(time_base_time),
    .time_base_ready(time_base_ready),
    .busy(config_busy)
  );

  // fanout lookup and range queue
  logic [RANGE_DEPTH-1:0] range_valid;
  logic [ARC_BITS-1:0] range_start [RANGE_DEPTH];
  logic [COUNT_BITS-1:0] range_left [RANGE_DEPTH];
  logic [AHEAD_BITS-1:0] range_ahead [RANGE_DEPTH];
  logic [RANGE_DEPTH-1:0] range_value;
  logic [LANES-1:0] arc_taken;
  logic head_leaves;
  logic fanout_busy;

  evq_fanout #(
    .RANGE_DEPTH(RANGE_DEPTH),
    .COUNT_BITS(COUNT_BITS),
    .AHEAD_BITS(AHEAD_BITS),
    .LANES(LANES)
  ) u_fanout (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .change_valid(change_valid),
    .change_net(change_net),
    .change_value(change_value),
    .change_present(present),
    .change_older(head_older),
    .change_skip(skip),
    .change_take(change_take),
    .block(block),
    .table_write(fanout_write),
    .table_write_bank(fanout_write_bank),
    .table_write_address(fanout_write_address),
    .table_write_data(fanout_write_data),
    .range_valid(range_valid),
    .range_start(range_start),
    .range_left(range_left),
    .range_ahead(range_ahead),
    .range_value(range_value),
    .arc_taken(arc_taken),
    .head_leaves(head_leaves),
    .busy(fanout_busy)
  );

  // arc expansion and delay lookup
  logic expander_busy;

  evq_expander #(
    .LANES(LANES),
    .RANGE_DEPTH(RANGE_DEPTH),
    .COUNT_BITS(COUNT_BITS),
    .AHEAD_BITS(AHEAD_BITS)
  ) u_expander (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .granted_time(granted_time),
    .range_valid(range_valid),
    .range_start(range_start),
    .range_left(range_left),
    .range_ahead(range_ahead),
    .range_value(range_value),
    .arc_taken(arc_taken),
    .head_leaves(head_leaves),
    .table_write(delay_write),
    .table_write_bank(delay_write_bank),
    .table_write_address(delay_write_address),
    .table_write_data(delay_write_data),
    .lane_release(lane_release),
    .lane_head_valid(lane_head_valid),
    .lane_head_age(lane_head_age),
    .arc_valid(arc_valid),
    .arc(arc),
    .arc_time(arc_time),
    .busy(expander_busy)
  );

  assign front_work = fanout_busy | expander_busy;
  assign front_busy = |ingress_busy | front_work | config_busy;

endmodule
