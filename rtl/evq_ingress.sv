module evq_ingress
  import evq_pkg::*;
(
  input logic clk,
  input logic rst,

  input logic in_valid,
  output logic in_ready,
  input logic [63:0] in_data,

  input logic ingress_hold,
  input logic config_busy,
  input logic other_config,
  input logic [TIME_BITS-1:0] granted_time,

  input logic [1:0] other_older,
  input logic other_pop,
  output logic [1:0] skid_count,
  output logic captured,
  output logic present,
  output logic [1:0] head_older,
  output logic skip,
  output logic pop,

  output logic change_valid,
  output logic [NET_BITS-1:0] change_net,
  output logic change_value,
  input logic change_take,

  output logic config_valid,
  output logic [2:0] config_type,
  output logic [63:0] config_data,
  input logic config_take,

  output logic step_done_valid,
  output logic [TIME_BITS-1:0] step_done_time,

  output logic late_valid,
  output status_t late_status,
  input logic late_ready,

  output logic busy
);

  // port registers, loaded every cycle so that the pins see only flops
  logic capture_valid;
  logic capture_ready;
  logic [63:0] capture_data;

  always_ff @(posedge clk) begin
    capture_valid <= in_valid;
    capture_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_ready <= 1'b0;
    end else begin
      capture_ready <= in_ready;
    end
  end

  assign captured = capture_valid & capture_ready;

  // skid buffer
  logic [1:0] skid_valid;
  logic [63:0] skid_data [2];
  logic head_valid;
  logic [63:0] head_data;
  logic [1:0] skid_count_next;

  assign head_valid = skid_valid[0] | captured;
  assign head_data = skid_valid[0] ? skid_data[0] : capture_data;

  assign skid_count = 2'(skid_valid[0]) + 2'(skid_valid[1]);
  assign skid_count_next = skid_count + 2'(captured) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 2'b00;
    end else begin
      skid_valid[0] <= skid_count_next != 2'd0;
      skid_valid[1] <= skid_count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid[0] || pop) begin
      skid_data[0] <= skid_valid[1] ? skid_data[1] : capture_data;
    end
    if (!skid_valid[1] || pop) begin
      skid_data[1] <= capture_data;
    end
  end

  // order against the other stream: each beat counts the beats of the other stream taken before it
  logic [1:0] skid_older [2];
  logic [1:0] capture_older;
  logic [1:0] moved_older;

  assign capture_older = (other_older != 2'd0 && other_pop) ? other_older - 2'd1 : other_older;
  assign moved_older = (skid_older[1] != 2'd0 && other_pop) ? skid_older[1] - 2'd1 : skid_older[1];
  assign head_older = skid_valid[0] ? skid_older[0] : other_older;
  assign present = head_valid;

  always_ff @(posedge clk) begin
    if (!skid_valid[0] || pop) begin
      skid_older[0] <= skid_valid[1] ? moved_older : capture_older;
    end else if (skid_older[0] != 2'd0 && other_pop) begin
      skid_older[0] <= skid_older[0] - 2'd1;
    end
    if (!skid_valid[1] || pop) begin
      skid_older[1] <= capture_older;
    end else begin
      skid_older[1] <= moved_older;
    end
  end

  // ready counts a beat at every edge where ready was high, because the port valid may not feed it
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !ingress_hold && (skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !in_ready));
    end
  end

  // beat decode
  logic [1:0] remaining;
  logic [2:0] packet_type;
  logic header;
  logic [2:0] head_type;
  logic step_beat;
  logic drop_beat;

  assign header = remaining == 2'd0;
  assign head_type = head_data[63:61];

  assign change_valid = head_valid && header && head_type == PKT_NET_CHANGE && !late_valid;
  assign change_net = head_data[60:50];
  assign change_value = head_data[49];

  assign config_valid = head_valid && (!header || (head_type != PKT_NET_CHANGE && head_type < PKT_STEP_DONE));
  assign config_type = header ? head_type : packet_type;
  assign config_data = head_data;

  // a step-done beat waits for every configuration packet taken before it: while the configuration unit is busy,
  // while the other stream's head is one of them, and while two beats of the other stream are older, since the
  // second may be one
  logic step_hold;

  assign step_hold = config_busy || (head_older == 2'd2) || (head_older == 2'd1 && other_config);
  assign step_beat = head_valid && header && head_type == PKT_STEP_DONE && !step_hold;
  assign drop_beat = head_valid && header && head_type > PKT_STEP_DONE;

  assign skip = step_beat | drop_beat;
  assign pop = change_take | config_take | skip;

  // packet beat count
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 2'd0;
    end else if (pop) begin
      if (!header) begin
        remaining <= remaining - 2'd1;
      end else if (head_type == PKT_FANOUT_LOAD) begin
        remaining <= 2'd1;
      end else if (head_type == PKT_DELAY_LOAD) begin
        remaining <= 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && header) begin
      packet_type <= head_type;
    end
  end

  // step done
  always_ff @(posedge clk) begin
    if (rst) begin
      step_done_valid <= 1'b0;
    end else begin
      step_done_valid <= step_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (step_beat) begin
      step_done_time <= head_data[31:0];
    end
  end

  // late net change
  logic late_event;

  assign late_event = change_take && head_data[31:0] != granted_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
    end else if (late_event) begin
      late_valid <= 1'b1;
    end else if (late_ready) begin
      late_valid <= 1'b0;
    end
  end

  logic [NET_BITS-1:0] late_net;
  logic late_value;
  logic [TIME_BITS-1:0] late_time;

  always_ff @(posedge clk) begin
    if (late_event) begin
      late_net <= head_data[60:50];
      late_value <= head_data[49];
      late_time <= head_data[31:0];
    end
  end

  assign late_status = {STATUS_LATE, late_net, late_value, late_time};

  assign busy = head_valid | late_valid;

endmodule
