module evq_config
  import evq_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic [1:0] config_valid,
  input logic [2:0] config_type [2],
  input logic [63:0] config_data [2],
  output logic [1:0] config_take,

  input logic front_work,
  input logic core_busy,
  input logic ingress_hold,
  output logic block,

  output logic fanout_write,
  output logic fanout_write_bank,
  output logic [7:0] fanout_write_address,
  output logic [63:0] fanout_write_data,

  output logic delay_write,
  output logic [2:0] delay_write_bank,
  output logic [7:0] delay_write_address,
  output logic [63:0] delay_write_data,

  output logic net_init_valid,
  output logic [NET_BITS-1:0] net_init_net,
  output logic net_init_value,
  input logic net_init_ready,

  output logic time_base_valid,
  output logic [TIME_BITS-1:0] time_base_time,
  input logic time_base_ready,

  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    FANOUT,
    DELAY,
    NET_INIT,
    TIME_BASE,
    SETTLE
  } state_t;

  state_t state;
  logic stream;
  logic [1:0] beat;
  logic settled;

  // head of the packet's stream
  logic head_valid;
  logic [2:0] head_type;
  logic [63:0] head_data;
  logic drained;
  logic header_load;

  assign head_valid = config_valid[stream];
  assign head_type = config_type[stream];
  assign head_data = config_data[stream];

  assign drained = !front_work && !core_busy;
  assign header_load = state == DRAIN && drained;

  // configuration registers, clocked only when a header is taken or in reset
  logic config_clk;
  logic [NET_BITS-1:0] header_net;
  logic header_flag;
  logic [31:0] header_field;
  logic [1:0] select;

  evq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(header_load | rst),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    header_net <= head_data[60:50];
    header_flag <= head_data[49];
    header_field <= head_data[31:0];
  end

  always_ff @(posedge config_clk) begin
    if (rst) begin
      select <= SELECT_TYP;
    end else if (head_type == PKT_TIME_BASE) begin
      select <= head_data[33:32];
    end
  end

  // the delay beat that the select names: minimum, typical, maximum for 2 and 3
  logic [1:0] chosen_beat;

  assign chosen_beat = select[1] ? 2'd2 : {1'b0, select[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        DRAIN: begin
          if (drained) begin
            case (head_type)
              PKT_FANOUT_LOAD: state <= FANOUT;
              PKT_DELAY_LOAD: state <= DELAY;
              PKT_NET_INIT: state <= NET_INIT;
              default: state <= TIME_BASE;
            endcase
          end
        end
        FANOUT: begin
          if (head_valid) begin
            state <= IDLE;
          end
        end
        DELAY: begin
          if (head_valid && beat == 2'd2) begin
            state <= IDLE;
          end
        end
        NET_INIT: begin
          if (net_init_ready) begin
            state <= SETTLE;
          end
        end
        TIME_BASE: begin
          if (time_base_ready) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settled && !core_busy && !ingress_hold) begin
            state <= IDLE;
          end
        end
        default: begin
          if (config_valid[0] || config_valid[1]) begin
            state <= DRAIN;
          end
        end
      endcase
    end
  end

  // stream 0 first when both heads hold configuration
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      stream <= !config_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (state != DELAY) begin
      beat <= 2'd0;
    end else if (head_valid) begin
      beat <= beat + 2'd1;
    end
  end

  // the core raises its hold or busy within a cycle of a handshake, so settling skips that cycle
  always_ff @(posedge clk) begin
    settled <= state == SETTLE;
  end

  always_comb begin
    config_take = 2'b00;
    if (header_load || ((state == FANOUT || state == DELAY) && head_valid)) begin
      config_take[stream] = 1'b1;
    end
  end

  // table writes
  assign fanout_write = state == FANOUT && head_valid;
  assign fanout_write_bank = header_field[8];
  assign fanout_write_address = header_field[7:0];
  assign fanout_write_data = head_data;

  assign delay_write = state == DELAY && head_valid && beat == chosen_beat;
  assign delay_write_bank = header_field[2:0];
  assign delay_write_address = header_field[10:3];
  assign delay_write_data = {4'd0, header_flag, header_net, head_data[47:0]};

  // requests to the core
  assign net_init_valid = state == NET_INIT;
  assign net_init_net = header_net;
  assign net_init_value = header_flag;

  assign time_base_valid = state == TIME_BASE;
  assign time_base_time = header_field[31:0];

  assign block = state != IDLE;
  assign busy = state != IDLE;

endmodule
