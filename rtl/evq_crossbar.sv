module evq_crossbar
  import evq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [TIME_BITS-1:0] granted_time,

  input  logic [LANES-1:0][LANE_DEPTH:0] entry_valid,
  input  logic [LANES-1:0][LANE_DEPTH:0][NET_BITS-1:0] entry_target,
  input  logic [LANES-1:0][LANE_DEPTH:0][AGE_BITS-1:0] entry_age,
  input  logic [LANES-1:0] head_valid,
  input  logic [LANES-1:0][NET_BITS-1:0] head_target,
  input  logic [LANES-1:0][AGE_BITS-1:0] head_age,
  output logic [LANES-1:0] grant,
  output logic [LANES-1:0] offer_valid,
  output logic [LANES-1:0][RECORD_BITS-1:0] offer_record,
  output logic [LANES-1:0][GEN_BITS-1:0] offer_gen,

  output logic [LANES-1:0][31:0] pending_read,
  output logic [LANES-1:0][31:0] pending_recent,
  output logic [LANES-1:0][31:0] pending_older,
  output logic [LANES-1:0][1:0] pending_use,

  input  logic [LANES-1:0][NET_BITS-1:0] result_target,
  input  logic [LANES-1:0] result_write,
  input  logic [LANES-1:0][31:0] result_entry,

  input  logic [PENDING_BANKS-1:0] bank_ready,
  input  logic [PENDING_BANKS-1:0] bank_offer_valid,
  input  logic [PENDING_BANKS-1:0][RECORD_BITS-1:0] bank_offer_record,
  input  logic [PENDING_BANKS-1:0][GEN_BITS-1:0] bank_offer_gen,
  output logic [WHEEL_BANKS-1:0] low_request,
  output logic [PENDING_BANKS-1:0] bank_grant,
  output logic [PENDING_BANKS-1:0] bank_deciding,
  output logic [PENDING_BANKS-1:0][LANES-1:0] result_lane,

  input  logic net_init_valid,
  input  logic [NET_BITS-1:0] net_init_net,
  input  logic net_init_value,
  output logic net_init_ready,

  input  logic scrub_stop,
  input  logic clear_start,
  output logic clear_active,
  output logic scrub_idle,
  output logic [TIME_BITS-1:0] time_limit,
  output logic busy
);

  localparam int WORD_BITS = 7;
  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_LANE = 2'd1;
  localparam logic [1:0] SOURCE_INIT = 2'd2;
  localparam logic [1:0] SOURCE_SCRUB = 2'd3;
  localparam logic [TIME_BITS-1:0] LIMIT_SPAN = TIME_BITS'(1) << 17;

  function automatic logic older(input logic [AGE_BITS-1:0] first, input logic [AGE_BITS-1:0] second);
    logic [AGE_BITS-1:0] distance;
    distance = second - first;
    return (distance != '0) && !distance[AGE_BITS-1];
  endfunction

  function automatic logic entry_live(input logic [31:0] entry, input logic [PENDING_TIME_BITS-1:0] now);
    logic [PENDING_TIME_BITS-1:0] ahead;
    ahead = entry[18:0] - now;
    return entry[29] && (ahead != '0) && !ahead[PENDING_TIME_BITS-1];
  endfunction

  // grant rule
  logic [LANES-1:0][2:0] head_bank;
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] request;

  // the head is queue slot 0 when the queue holds an arc, otherwise the arriving arc, so the rule is evaluated for
  // both and the result picked by the queue state
  logic [LANES-1:0][1:0] candidate_blocked;
  logic [LANES-1:0][1:0] candidate_ready;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_bank[lane] = head_target[lane][2:0];
      for (int pick = 0; pick < 2; pick++) begin
        candidate_blocked[lane][pick] = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          for (int slot = 0; slot <= LANE_DEPTH; slot++) begin
            if ((other != lane) && entry_valid[other][slot]
                && (entry_target[other][slot] == entry_target[lane][pick * LANE_DEPTH])
                && older(entry_age[other][slot], entry_age[lane][pick * LANE_DEPTH])) begin
              candidate_blocked[lane][pick] = 1'b1;
            end
          end
        end
      end
      blocked[lane] = entry_valid[lane][0] ? candidate_blocked[lane][0] : candidate_blocked[lane][1];
    end
  end

  // heads waiting for pending banks 0 to 3, which share their wheel bank with banks 4 to 7. A head that an older
  // arc to its net holds back does not count: that arc may wait behind a head of the high bank, which takes the
  // wheel bank's lone offer only while no low head counted in the cycle before. Each wheel bank registers its bit
  always_comb begin
    low_request = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_valid[lane] && !blocked[lane] && !head_target[lane][2]) begin
        low_request[head_target[lane][1:0]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pick = 0; pick < 2; pick++) begin
        candidate_ready[lane][pick] = bank_ready[entry_target[lane][pick * LANE_DEPTH][2:0]];
      end
      request[lane] = head_valid[lane] && !blocked[lane] && !clear_active
                      && (entry_valid[lane][0] ? candidate_ready[lane][0] : candidate_ready[lane][1]);
    end
  end

  // oldest request of each bank wins
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane] = request[lane];
      for (int other = 0; other < LANES; other++) begin
        if ((other != lane) && request[other] && (head_bank[other] == head_bank[lane])
            && older(head_age[other], head_age[lane])) begin
          grant[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    bank_grant = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        bank_grant[head_bank[lane]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      offer_valid[lane] = bank_offer_valid[head_bank[lane]];
      offer_record[lane] = bank_offer_record[head_bank[lane]];
      offer_gen[lane] = bank_offer_gen[head_bank[lane]];
    end
  end

  // clear after reset and time base
  logic clear_zero;
  logic [WORD_BITS-1:0] clear_word;
  logic clear_last;

  assign clear_last = clear_active && (clear_word == '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_zero <= 1'b1;
      clear_word <= '0;
    end
    else if (clear_start) begin
      clear_active <= 1'b1;
      clear_zero <= 1'b0;
      clear_word <= '0;
    end
    else if (clear_active) begin
      clear_active <= !clear_last;
      clear_word <= clear_word + 1'b1;
    end
  end

  // net init and scrubber requests
  logic [2:0] init_bank;
  logic init_grant;
  logic [PENDING_BANKS-1:0] scrub_done;
  logic [PENDING_BANKS-1:0][WORD_BITS-1:0] scrub_word;
  logic [PENDING_BANKS-1:0] scrub_grant;

  // net init and scrub yield to every lane head that wants the bank, granted or not, which keeps the lane grant
  // out of their path
  logic [PENDING_BANKS-1:0] bank_wanted;

  always_comb begin
    bank_wanted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_valid[lane]) begin
        bank_wanted[head_bank[lane]] = 1'b1;
      end
    end
  end

  assign init_bank = net_init_net[2:0];
  assign init_grant = net_init_valid && !clear_active && !bank_wanted[init_bank];
  assign net_init_ready = init_grant;

  always_comb begin
    for (int bank = 0; bank < PENDING_BANKS; bank++) begin
      scrub_grant[bank] = !scrub_done[bank] && !scrub_stop && !clear_active && !bank_wanted[bank]
                          && !(init_grant && (init_bank == 3'(bank)));
    end
  end

  // per bank read, forwarding and write
  logic pass_complete;
  logic [TIME_BITS-1:0] pass_start;
  logic scrub_moving;
  logic [PENDING_BANKS-1:0][1:0] source;
  logic [PENDING_BANKS-1:0][WORD_BITS-1:0] word;
  logic [PENDING_BANKS-1:0][63:0] read_data;
  logic [PENDING_BANKS-1:0][63:0] forward;
  logic [PENDING_BANKS-1:0] bank_recent;
  logic [PENDING_BANKS-1:0] bank_older;
  logic [PENDING_BANKS-1:0] hold_write;
  logic [PENDING_BANKS-1:0][WORD_BITS-1:0] hold_word;
  logic [PENDING_BANKS-1:0][1:0] hold_half;
  logic [PENDING_BANKS-1:0][63:0] hold_data;
  logic [PENDING_BANKS-1:0] scrub_write;
  logic [PENDING_BANKS-1:0][1:0] scrub_half;
  logic [PENDING_BANKS-1:0][63:0] scrub_data;
  logic [PENDING_BANKS-1:0][WORD_BITS-1:0] scrub_write_word;
  logic [PENDING_BANKS-1:0] write_valid;
  logic [PENDING_BANKS-1:0][WORD_BITS-1:0] write_word;
  logic [PENDING_BANKS-1:0][1:0] write_half;
  logic [PENDING_BANKS-1:0][63:0] write_data;
  logic init_decide;
  logic [NET_BITS-1:0] init_decide_net;
  logic init_decide_value;
  logic init_write;
  logic [PENDING_BANKS-1:0] init_write_bank;
  logic [NET_BITS-1:0] init_write_net;
  logic init_write_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_decide <= 1'b0;
      init_write <= 1'b0;
    end
    else begin
      init_decide <= init_grant;
      init_write <= init_decide;
    end
  end

  always_ff @(posedge clk) begin
    if (init_grant) begin
      init_decide_net <= net_init_net;
      init_decide_value <= net_init_value;
    end
    if (init_decide) begin
      init_write_net <= init_decide_net;
      init_write_value <= init_decide_value;
    end
    for (int bank = 0; bank < PENDING_BANKS; bank++) begin
      init_write_bank[bank] <= init_decide && (init_decide_net[2:0] == 3'(bank));
    end
  end

  // lane that reads each bank, and the one whose result writes it two edges later
  logic [PENDING_BANKS-1:0][LANES-1:0] access_lane;
  logic [PENDING_BANKS-1:0][LANES-1:0] write_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_lane <= '0;
      write_lane <= '0;
    end
    else begin
      for (int bank = 0; bank < PENDING_BANKS; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          access_lane[bank][lane] <= grant[lane] && (head_bank[lane] == 3'(bank));
        end
      end
      write_lane <= access_lane;
    end
  end

  assign result_lane = write_lane;

  // staleness of each lane's result entry, judged once a lane ahead of the bank's write mux. Init and scrub writes
  // carry a clear valid bit, so only a lane write can bring a stale entry to the scrub's forwarding
  logic [LANES-1:0] result_stale;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      result_stale[lane] = result_entry[lane][29] && !entry_live(result_entry[lane], granted_time[18:0]);
    end
  end

  // write port sources, one per bank and cycle
  logic [PENDING_BANKS-1:0] lane_stale;
  logic [PENDING_BANKS-1:0] lane_write;
  logic [PENDING_BANKS-1:0][WORD_BITS-1:0] lane_word;
  logic [PENDING_BANKS-1:0] lane_high;
  logic [PENDING_BANKS-1:0][31:0] lane_entry;

  always_comb begin
    for (int bank = 0; bank < PENDING_BANKS; bank++) begin
      lane_write[bank] = 1'b0;
      lane_stale[bank] = 1'b0;
      lane_word[bank] = '0;
      lane_high[bank] = 1'b0;
      lane_entry[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_write[bank] = lane_write[bank] | (write_lane[bank][lane] & result_write[lane]);
        lane_stale[bank] = lane_stale[bank] | (write_lane[bank][lane] & result_write[lane] & result_stale[lane]);
        lane_word[bank] = lane_word[bank] | ({WORD_BITS{write_lane[bank][lane]}} & result_target[lane][9:3]);
        lane_high[bank] = lane_high[bank] | (write_lane[bank][lane] & result_target[lane][10]);
        lane_entry[bank] = lane_entry[bank] | ({32{write_lane[bank][lane]}} & result_entry[lane]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < PENDING_BANKS; bank++) begin
      write_valid[bank] = scrub_write[bank];
      write_word[bank] = scrub_write_word[bank];
      write_half[bank] = scrub_half[bank];
      write_data[bank] = scrub_data[bank];
      if (init_write_bank[bank]) begin
        write_valid[bank] = 1'b1;
        write_word[bank] = init_write_net[9:3];
        write_half[bank] = init_write_net[10] ? 2'b10 : 2'b01;
        write_data[bank] = {2{3'b000, init_write_value, 28'd0}};
      end
      if (lane_write[bank]) begin
        write_valid[bank] = 1'b1;
        write_word[bank] = lane_word[bank];
        write_half[bank] = lane_high[bank] ? 2'b10 : 2'b01;
        write_data[bank] = {2{lane_entry[bank]}};
      end
    end
  end

  for (genvar bank = 0; bank < PENDING_BANKS; bank++) begin : g_bank
    logic [WORD_BITS-1:0] read_word;
    logic read_enable;
    logic lane_granted;
    logic sram_write;
    logic [WORD_BITS-1:0] sram_word;
    logic [63:0] sram_data;
    logic [63:0] sram_mask;
    logic recent_match;
    logic older_match;
    logic [WORD_BITS-1:0] next_word;
    logic [WORD_BITS-1:0] word_prev;
    logic recent_same;
    logic older_same;
    logic next_recent_same;
    logic next_older_same;

    always_comb begin
      lane_granted = 1'b0;
      read_word = scrub_word[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane] && (head_bank[lane] == 3'(bank))) begin
          lane_granted = 1'b1;
          read_word = head_target[lane][9:3];
        end
      end
    end

    // forwarding matches, compared a cycle ahead against the words of the last two accesses
    always_comb begin
      next_word = scrub_word[bank];
      if (net_init_valid && (init_bank == 3'(bank))) begin
        next_word = net_init_net[9:3];
      end
      next_recent_same = next_word == word[bank];
      next_older_same = next_word == word_prev;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane] && (head_bank[lane] == 3'(bank))) begin
          next_word = head_target[lane][9:3];
          next_recent_same = head_target[lane][9:3] == word[bank];
          next_older_same = head_target[lane][9:3] == word_prev;
        end
      end
    end

    assign read_enable = lane_granted || scrub_grant[bank];

    always_ff @(posedge clk) begin
      if (rst) begin
        source[bank] <= SOURCE_NONE;
      end
      else if (lane_granted) begin
        source[bank] <= SOURCE_LANE;
      end
      else if (init_grant && (init_bank == 3'(bank))) begin
        source[bank] <= SOURCE_INIT;
      end
      else if (scrub_grant[bank]) begin
        source[bank] <= SOURCE_SCRUB;
      end
      else begin
        source[bank] <= SOURCE_NONE;
      end
    end

    always_ff @(posedge clk) begin
      word[bank] <= next_word;
      word_prev <= word[bank];
      recent_same <= next_recent_same;
      older_same <= next_older_same;
    end

    // the word written at the last two edges is not yet in the array. The write at this edge comes from the access
    // of the last cycle and the held write from the one before, so only their words are compared
    assign recent_match = write_valid[bank] && recent_same;
    assign older_match = hold_write[bank] && older_same;
    assign bank_recent[bank] = recent_match;
    assign bank_older[bank] = older_match;

    always_comb begin
      for (int half = 0; half < 2; half++) begin
        if (recent_match && write_half[bank][half]) begin
          forward[bank][32*half +: 32] = write_data[bank][32*half +: 32];
        end
        else if (older_match && hold_half[bank][half]) begin
          forward[bank][32*half +: 32] = hold_data[bank][32*half +: 32];
        end
        else begin
          forward[bank][32*half +: 32] = read_data[bank][32*half +: 32];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_write[bank] <= 1'b0;
      end
      else begin
        hold_write[bank] <= write_valid[bank] && !clear_active;
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid[bank]) begin
        hold_word[bank] <= write_word[bank];
        hold_half[bank] <= write_half[bank];
        hold_data[bank] <= write_data[bank];
      end
    end

    // scrub both entries of the word, judged for every source in parallel and picked by the forwarding match
    logic [1:0] stale;
    logic [1:0] stale_read;
    logic [1:0] stale_recent;
    logic [1:0] stale_older;

    always_comb begin
      for (int half = 0; half < 2; half++) begin
        stale_read[half] = read_data[bank][32*half+29]
                           && !entry_live(read_data[bank][32*half +: 32], granted_time[18:0]);
        stale_recent[half] = lane_stale[bank];
        stale_older[half] = hold_data[bank][32*half+29]
                            && !entry_live(hold_data[bank][32*half +: 32], granted_time[18:0]);
        if (recent_match && write_half[bank][half]) begin
          stale[half] = stale_recent[half];
        end
        else if (older_match && hold_half[bank][half]) begin
          stale[half] = stale_older[half];
        end
        else begin
          stale[half] = stale_read[half];
        end
      end
    end

    // the lane-side staleness equals the write data's own whenever the scrub reads it, once a reset has acted
    // (simulation check; synthesis and the formal cases read the RTL without assertions)
    logic stale_armed;

    initial stale_armed = 1'b0;

    always @(posedge clk) begin
      if (rst) begin
        stale_armed <= 1'b1;
      end
    end

    always @(posedge clk) begin
      if (stale_armed && !rst && recent_match) begin
        for (int half = 0; half < 2; half++) begin
          assert (stale_recent[half] == (write_data[bank][32*half+29]
                                         && !entry_live(write_data[bank][32*half +: 32], granted_time[18:0])));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        scrub_write[bank] <= 1'b0;
      end
      else begin
        scrub_write[bank] <= (source[bank] == SOURCE_SCRUB) && (stale != 2'b00);
      end
    end

    always_ff @(posedge clk) begin
      if (source[bank] == SOURCE_SCRUB) begin
        scrub_write_word[bank] <= word[bank];
        scrub_half[bank] <= stale;
        scrub_data[bank] <= forward[bank] & ~((64'd1 << 61) | (64'd1 << 29));
      end
    end

    always_ff @(posedge clk) begin
      if (rst || clear_last) begin
        scrub_word[bank] <= '0;
        scrub_done[bank] <= 1'b0;
      end
      else if (pass_complete) begin
        scrub_done[bank] <= 1'b0;
      end
      else if (scrub_grant[bank]) begin
        scrub_word[bank] <= scrub_word[bank] + 1'b1;
        scrub_done[bank] <= scrub_word[bank] == '1;
      end
    end

    // array port
    always_comb begin
      if (clear_active) begin
        sram_write = 1'b1;
        sram_word = clear_word;
        sram_data = '0;
        sram_mask = clear_zero ? '1 : ((64'd1 << 61) | (64'd1 << 29));
      end
      else begin
        sram_write = write_valid[bank];
        sram_word = write_word[bank];
        sram_data = write_data[bank];
        sram_mask = {{32{write_half[bank][1]}}, {32{write_half[bank][0]}}};
      end
    end

    evq_sram_2p u_pending (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_word),
      .read_data(read_data[bank]),
      .write_enable(sram_write),
      .write_address(sram_word),
      .write_data(sram_data),
      .write_mask(sram_mask),
      .scan_en(scan_en)
    );

    assign bank_deciding[bank] = source[bank] == SOURCE_LANE;
  end

  // half and bank of each deciding lane, one-hot, taken at the grant
  logic [LANES-1:0][2*PENDING_BANKS-1:0] return_select;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        return_select[lane] <= (2*PENDING_BANKS)'(1) << {head_target[lane][10], head_bank[lane]};
      end
    end
  end

  // the array word, the write of this edge and the held write go back separately with the match that picks one,
  // so that the lane can decide on each before the match is known
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pending_read[lane] = '0;
      pending_recent[lane] = '0;
      pending_older[lane] = '0;
      pending_use[lane] = '0;
      for (int half = 0; half < 2; half++) begin
        for (int bank = 0; bank < PENDING_BANKS; bank++) begin
          pending_read[lane] = pending_read[lane]
                               | ({32{return_select[lane][PENDING_BANKS*half+bank]}} & read_data[bank][32*half +: 32]);
          pending_recent[lane] = pending_recent[lane]
                                 | ({32{return_select[lane][PENDING_BANKS*half+bank]}} & write_data[bank][32*half +: 32]);
          pending_older[lane] = pending_older[lane]
                                | ({32{return_select[lane][PENDING_BANKS*half+bank]}} & hold_data[bank][32*half +: 32]);
          pending_use[lane][0] = pending_use[lane][0]
                                 | (return_select[lane][PENDING_BANKS*half+bank] & bank_recent[bank]
                                    & write_half[bank][half]);
          pending_use[lane][1] = pending_use[lane][1]
                                 | (return_select[lane][PENDING_BANKS*half+bank] & bank_older[bank]
                                    & hold_half[bank][half]);
        end
      end
    end
  end

  // pass tracking and time limit
  always_comb begin
    scrub_moving = 1'b0;
    for (int bank = 0; bank < PENDING_BANKS; bank++) begin
      if ((source[bank] == SOURCE_SCRUB) || scrub_write[bank]) begin
        scrub_moving = 1'b1;
      end
    end
  end

  assign pass_complete = (&scrub_done) && !scrub_moving;
  assign scrub_idle = !scrub_moving;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= '0;
      time_limit <= LIMIT_SPAN;
    end
    else if (clear_last) begin
      pass_start <= granted_time;
      time_limit <= granted_time + LIMIT_SPAN;
    end
    else if (pass_complete) begin
      pass_start <= granted_time;
      time_limit <= pass_start + LIMIT_SPAN;
    end
  end

  assign busy = init_decide || init_write;

endmodule
