`timescale 1ns / 1ps

module troon_tb;

  import troon_model_pkg::*;

  logic        core_clk = 0;
  logic        adc_clk = 0;
  logic        dl_clk = 0;
  logic        rst_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] adc_data = '0;
  logic [3:0]  adc_frame = '0;
  logic [1:0]  dl_data = '0;
  logic [3:0]  scan_in = '0;
  wire         up_clk;
  wire         up_frame;
  wire  [7:0]  up_data;
  wire  [3:0]  scan_out;

  troon_roc dut (
    .core_clk (core_clk),
    .adc_clk  (adc_clk),
    .dl_clk   (dl_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .adc_data (adc_data),
    .adc_frame(adc_frame),
    .dl_data  (dl_data),
    .scan_in  (scan_in),
    .up_clk   (up_clk),
    .up_frame (up_frame),
    .up_data  (up_data),
    .scan_out (scan_out)
  );

  localparam real ADC_PERIOD = 10.0;
  localparam real DL_PERIOD = 25.0;
  localparam real FRAME_NS = 200.0;

  real   core_period = 7.407;
  real   nominal_period;
  string test_name = "";
  int    time_start = 0;
  int    errors = 0;
  bit    dl_run = 1;
  bit    core_stop;
  real   dl_skew;

  // clocks with unrelated start phases
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("uplink_join=%d", late_join));
    void'($value$plusargs("frame_mask=%d", late_mask));
    void'($value$plusargs("time_start=%d", time_start));
    time_start &= TIME_MASK;
    late_enable = late_join >= 0 || late_mask >= 0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      $display("BENCH FAIL no +period_ns");
      $finish;
    end
    nominal_period = core_period;
    #0.37;
    forever begin
      #(core_period / 2.0);
      if (!core_stop || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #1.13;
    forever begin
      adc_clk = ~adc_clk;
      #(ADC_PERIOD / 2.0);
    end
  end

  // dl_skew delays every later edge once
  initial begin
    #2.71;
    forever begin
      real half = DL_PERIOD / 2.0 + dl_skew;
      dl_skew = 0.0;
      #(half);
      if (dl_run || dl_clk) dl_clk = ~dl_clk;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // model state
  register_model  registers = new();
  lane_model      lanes = new();
  bank_scoreboard scoreboard = new();
  random_source   random = new(32'h7C01_5EED);

  bit model_adc_hold;
  int hit_slack;
  bit model_core_hold;
  bit hits_optional;
  bit hits_unknown;
  int last_entry[PORTS];
  real frame_end[int];
  int model_hits;
  int lost_from = -1;
  int lost_to = -1;

  function automatic void model_hold(bit core);
    lanes.reset_all();
    if (core) begin
      model_core_hold = 1;
      scoreboard.discard();
    end else begin
      model_adc_hold = 1;
    end
  endfunction

  function automatic void model_release(bit core);
    if (core) model_core_hold = 0;
    else model_adc_hold = 0;
  endfunction

  // the design counts its periods from time_start on, modulo 2^23
  function automatic int time_of_period(int period);
    return time_add(period, time_start);
  endfunction

  function automatic int period_of_time(int value);
    return time_add(value, -time_start);
  endfunction

  function automatic void model_entry(int port, int period, bit present, int samples[8]);
    hit_t hits[$];
    if (!rst_n || model_adc_hold || model_core_hold || hits_unknown) return;
    if (period >= lost_from && period < lost_to) return;
    lanes.entry(port, time_of_period(period), present, samples, registers, hits);
    last_entry[port] = period;
    foreach (hits[i]) begin
      scoreboard.add(hits[i], hits_optional, hit_slack);
      model_hits++;
    end
  endfunction

  // stimulus: pedestal steps, single pulses and pulse trains per channel
  int pedestal_level[CHANNELS][$];
  int pedestal_from[CHANNELS][$];
  int pulse_sum[CHANNELS][int];
  int train_start[CHANNELS];
  int train_stop[CHANNELS];
  int train_spacing[CHANNELS];
  int train_shape[CHANNELS][$];

  function automatic void set_pedestal(int channel, int from, int level);
    pedestal_level[channel].push_back(level);
    pedestal_from[channel].push_back(from);
  endfunction

  function automatic void add_pulse(int channel, int start, int shape[$]);
    foreach (shape[i]) begin
      if (pulse_sum[channel].exists(start + i)) pulse_sum[channel][start+i] += shape[i];
      else pulse_sum[channel][start+i] = shape[i];
    end
  endfunction

  function automatic void set_train(int channel, int start, int stop, int spacing, int shape[$]);
    train_start[channel] = start;
    train_stop[channel] = stop;
    train_spacing[channel] = spacing;
    train_shape[channel] = shape;
  endfunction

  function automatic void clear_stimulus();
    foreach (pulse_sum[c]) pulse_sum[c].delete();
    train_start = '{default: 0};
    train_stop = '{default: 0};
  endfunction

  function automatic int wave_value(int channel, int period);
    int value = 0;
    foreach (pedestal_from[channel][i]) begin
      if (pedestal_from[channel][i] <= period) value = pedestal_level[channel][i];
    end
    if (pulse_sum[channel].exists(period)) value += pulse_sum[channel][period];
    if (period >= train_start[channel] && period < train_stop[channel]) begin
      int index = (period - train_start[channel]) % train_spacing[channel];
      if (index < train_shape[channel].size()) value += train_shape[channel][index];
    end
    if (value < 0) value = 0;
    if (value > 1023) value = 1023;
    return value;
  endfunction

  // pulse shapes
  function automatic void shape_fast(int amplitude, ref int shape[$]);
    int percent[11] = '{55, 100, 80, 60, 45, 32, 22, 14, 8, 4, 2};
    shape.delete();
    foreach (percent[i]) shape.push_back((amplitude * percent[i] + 50) / 100);
  endfunction

  function automatic void shape_linear(int amplitude, int rise, int fall, ref int shape[$]);
    shape.delete();
    for (int i = 1; i <= rise; i++) shape.push_back(amplitude * i / rise);
    for (int i = 1; i < fall; i++) shape.push_back(amplitude * (fall - i) / fall);
  endfunction

  // semi-gaussian CR-RC with a sub-sample start phase and an optional undershoot
  function automatic void shape_crrc(int amplitude, real tau, real phase, real undershoot,
                                     ref int shape[$]);
    shape.delete();
    for (int i = 0; i < 14; i++) begin
      real t = (i + phase) / tau;
      real v = amplitude * t * $exp(1.0 - t);
      if (undershoot > 0.0 && i >= 6) v -= undershoot * amplitude * $exp(-(i - 6) / 3.0);
      shape.push_back($rtoi(v + (v >= 0.0 ? 0.5 : -0.5)));
    end
  endfunction

  // ADC frame drivers
  int  adc_edge;
  real edge3_time;
  int  frame_start[PORTS];
  bit  frame_run[PORTS];
  bit  frame_stop[PORTS];
  bit  port_silent[PORTS];
  int  frame_period[PORTS];
  int  frame_samples[PORTS][8];
  int  frames_sent[PORTS];
  int  restart_period;
  int  quiet_from[PORTS][$];
  int  quiet_to[PORTS][$];

  // frame line low from period `from` on, for `count` periods
  function automatic void quiet_port(int port, int from, int count);
    quiet_from[port].push_back(from);
    quiet_to[port].push_back(from + count);
  endfunction

  function automatic bit port_quiet(int port);
    if (port_silent[port]) return 1;
    foreach (quiet_from[port][i]) begin
      if (frame_period[port] >= quiet_from[port][i] && frame_period[port] < quiet_to[port][i]) return 1;
    end
    return 0;
  endfunction

  always @(posedge rst_n) adc_edge = 0;

  always @(negedge adc_clk) begin
    automatic int edge_index = adc_edge + 1;
    for (int p = 0; p < PORTS; p++) begin
      automatic logic       frame_bit = 0;
      automatic logic [3:0] data = '0;
      if (frame_run[p] && edge_index >= frame_start[p]) begin
        automatic int bit_time = edge_index - frame_start[p];
        if (bit_time == 0) begin
          frame_period[p] = (edge_index + 16) / 20;
          for (int i = 0; i < 8; i++) frame_samples[p][i] = wave_value(8 * p + i, frame_period[p]);
        end
        if (!port_quiet(p)) begin
          frame_bit = bit_time < 10;
          for (int j = 0; j < 4; j++) begin
            automatic int sample = bit_time < 10 ? frame_samples[p][2*j] : frame_samples[p][2*j+1];
            automatic int position = bit_time < 10 ? 9 - bit_time : 19 - bit_time;
            data[j] = sample[position];
          end
        end
      end
      adc_frame[p] = frame_bit;
      adc_data[4*p+:4] = data;
    end
  end

  always @(posedge adc_clk) begin
    adc_edge++;
    if (adc_edge == 3) edge3_time = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      if (frame_run[p] && adc_edge == frame_start[p] + 19) begin
        if (!port_quiet(p)) begin
          frames_sent[p]++;
          if (!(model_adc_hold || model_core_hold)) begin
            automatic int frame_time = time_of_period(frame_period[p]);
            if (!frame_end.exists(frame_time) || frame_end[frame_time] < $realtime) begin
              frame_end[frame_time] = $realtime;
            end
          end
          model_entry(p, frame_period[p], 1, frame_samples[p]);
        end
        frame_start[p] += 20;
        if (frame_stop[p]) begin
          frame_run[p] = 0;
          frame_stop[p] = 0;
        end
      end
    end

    // empty entries at the end of a period
    if (rst_n && adc_edge >= 22 && (adc_edge - 22) % 20 == 0) begin
      automatic int period = (adc_edge - 22) / 20;
      automatic int none[8] = '{default: 0};
      for (int p = 0; p < PORTS; p++) begin
        if (last_entry[p] < period) model_entry(p, period, 0, none);
      end
    end
  end

  function automatic real period_end_time(int period);
    return edge3_time + (19 + 20 * period) * ADC_PERIOD;
  endfunction

  function automatic int current_period();
    return adc_edge < 3 ? -1 : (adc_edge - 3) / 20;
  endfunction

  task automatic wait_period(int period);
    while (current_period() < period) @(posedge adc_clk);
  endtask

  task automatic wait_periods(int count);
    wait_period(current_period() + count);
  endtask

  // frames back to back from a given edge
  task automatic start_frames(int port, int first_edge);
    frame_start[port] = first_edge;
    frame_run[port] = 1;
    frame_stop[port] = 0;
  endtask

  task automatic stop_frames();
    for (int p = 0; p < PORTS; p++) begin
      if (frame_run[p]) frame_stop[p] = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      while (frame_run[p]) @(posedge adc_clk);
    end
  endtask

  // first frames at least 4 ADC cycles after a given time
  task automatic restart_frames_after(real moment);
    int first_edge;
    while ($realtime < moment + 4 * ADC_PERIOD - ADC_PERIOD / 2.0) @(negedge adc_clk);
    // the frame driver also runs on this negedge, so the first frame starts one edge later
    first_edge = adc_edge + 2;
    for (int p = 0; p < PORTS; p++) begin
      start_frames(p, first_edge);
    end
    restart_period = (first_edge + 16) / 20;
  endtask

  // downlink symbol driver
  logic [1:0] dl_queue[$];
  int         dl_idle_run;
  bit         dl_lock;
  logic [1:0] dl_reset_fill = 2'b00;

  bit         dl_packet_symbol;

  bit         dl_manual;

  always @(negedge dl_clk) begin
    if (!dl_manual) begin
      dl_packet_symbol = dl_queue.size() > 0;
      if (dl_queue.size() > 0) dl_data = dl_queue.pop_front();
      else if (!rst_n) dl_data = dl_reset_fill;
      else dl_data = 2'b00;
    end
  end

  // symbols of a packet never count as idle, nor do those before the fourth edge after rst_n
  always @(posedge dl_clk) begin
    if (dl_data == 2'b00 && !dl_packet_symbol) dl_idle_run++;
    else dl_idle_run = 0;
  end

  always @(posedge rst_n) dl_idle_run = -3;

  task automatic dl_acquire();
    forever begin
      if (!dl_lock) break;
      @(negedge dl_clk);
    end
    dl_lock = 1;
  endtask

  // called at a rising edge of dl_clk, the next one follows gap_ns later (a multiple of 12.5 ns)
  task automatic dl_pause(real gap_ns);
    dl_run = 0;
    #(gap_ns - DL_PERIOD / 4.0);
    dl_run = 1;
  endtask

  // returns when the symbol ahead of the last `left` symbols is sampled
  task automatic dl_push(logic [55:0] bits, int symbols, int gap, output real last_time,
                         input int left = 0);
    forever begin
      @(posedge dl_clk);
      #1;
      if (dl_idle_run >= gap && dl_queue.size() == 0) break;
    end
    for (int i = 0; i < symbols; i++) dl_queue.push_back(bits[55-2*i-:2]);
    wait (dl_queue.size() == left);
    @(posedge dl_clk);
    last_time = $realtime;
  endtask

  // replies expected in packet order
  typedef struct {
    int command;
    int address;
    int data;
    int id;
  } request_t;

  request_t    pending_requests[$];
  logic [63:0] reply_word_of[int];
  real         reply_time_of[int];
  real         sample_edge_of[int];
  bit          reply_timing;
  int          replies_timed;
  int          next_sequence;
  int          replies_received;

  function automatic int new_sequence();
    return next_sequence++;
  endfunction

  task automatic send_packet(int command, int address, int data, int gap, int packet_id);
    real last_time;
    dl_acquire();
    pending_requests.push_back('{command: command, address: address, data: data,
                                 id: packet_id});
    dl_push(packet_bits(command, address, data), 28, gap, last_time);
    dl_lock = 0;
    sample_edge_of[packet_id] = last_time;
  endtask

  task automatic wait_reply(int packet_id, output logic [15:0] value);
    real limit = $realtime + 20000.0;
    while (!reply_word_of.exists(packet_id) && $realtime < limit) @(posedge core_clk);
    if (!reply_word_of.exists(packet_id)) begin
      fail($sformatf("no reply to packet %0d by %0.1f ns", packet_id, $realtime));
      value = 'x;
    end else begin
      value = reply_word_of[packet_id][39:24];
    end
  endtask

  task automatic access(int command, int address, int data, output logic [15:0] value);
    int packet_id = new_sequence();
    send_packet(command, address, data, 4, packet_id);
    wait_reply(packet_id, value);
  endtask

  task automatic write_reg(int address, int data);
    logic [15:0] value;
    access(CMD_WRITE, address, data, value);
  endtask

  task automatic read_reg(int address, output logic [15:0] value);
    access(CMD_READ, address, 0, value);
  endtask

  task automatic expect_reg(int address, int expected);
    logic [15:0] value;
    read_reg(address, value);
    if (value !== 16'(expected)) begin
      fail($sformatf("register 0x%02x reads 0x%04x, expected 0x%04x", address, value, expected));
    end
  endtask

  // a packet that must not be answered
  task automatic send_unanswered(logic [55:0] bits, int symbols, int gap);
    real last_time;
    dl_acquire();
    dl_push(bits, symbols, gap, last_time);
    dl_lock = 0;
  endtask

  function automatic void expected_reply(request_t request, output int status, output int data,
                                         output bit fixed_data);
    fixed_data = 1;
    if (request.command == CMD_WRITE && registers.writable(request.address)) begin
      status = STATUS_WRITE;
      data = request.data;
    end else if (request.command == CMD_READ && registers.readable(request.address)) begin
      status = STATUS_READ;
      data = registers.read(request.address);
      fixed_data = registers.fixed(request.address);
    end else if (request.command == CMD_READ) begin
      status = STATUS_ERROR;
      data = 0;
    end else begin
      status = STATUS_ERROR;
      data = request.data;
    end
  endfunction

  // On a free uplink the reply starts at the end of cycle 4 or 5 of its packet, where cycle 0
  // starts 2 to 4 core cycles after the dl_clk edge that samples the last CRC symbol.
  int replies_late;

  function automatic void check_reply_time(int packet_id, real start_time);
    real earliest;
    real latest;
    if (!sample_edge_of.exists(packet_id)) return;
    earliest = sample_edge_of[packet_id] + 7 * core_period - 0.5;
    latest = sample_edge_of[packet_id] + 10 * core_period + 0.5;
    if (last_word_before > earliest - core_period || last_crc_end > earliest - core_period) return;
    replies_timed++;
    if (start_time < earliest || start_time > latest) begin
      // the first few are shown, and the count is checked at the end of the run
      replies_late++;
      if (replies_late <= 4) begin
        fail($sformatf("reply to packet %0d started %0.1f core cycles after the dl_clk edge sampling its last CRC symbol, expected 7 to 10",
                       packet_id, (start_time - sample_edge_of[packet_id]) / core_period));
      end
    end
  endfunction

  function automatic void check_reply(logic [63:0] word, real start_time);
    request_t request;
    int       status;
    int       data;
    bit       fixed_data;
    int       match = -1;

    // replies come in packet order, so earlier packets without a reply were lost
    foreach (pending_requests[i]) begin
      if (word[55:48] == 8'(pending_requests[i].command)
          && word[47:40] == 8'(pending_requests[i].address)) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      fail($sformatf("reply 0x%016x without a packet", word));
      return;
    end
    for (int i = 0; i < match; i++) begin
      request = pending_requests.pop_front();
      fail($sformatf("packet %0d (command 0x%02x address 0x%02x) has no reply", request.id,
                     request.command, request.address));
    end
    request = pending_requests.pop_front();
    expected_reply(request, status, data, fixed_data);
    if (word[57:56] != 2'(status) || word[55:48] != 8'(request.command)
        || word[47:40] != 8'(request.address) || word[23:0] != 0
        || (fixed_data && word[39:24] != 16'(data))) begin
      fail($sformatf("reply 0x%016x to command 0x%02x address 0x%02x data 0x%04x, expected %016x",
                     word, request.command, request.address, request.data,
                     reply_word(status, request.command, request.address, data)));
    end
    if (status == STATUS_WRITE) registers.write(request.address, request.data);
    if (reply_timing) check_reply_time(request.id, start_time);
    reply_word_of[request.id] = word;
    reply_time_of[request.id] = start_time;
    replies_received++;
  endfunction

  // uplink receiver
  typedef enum {
    RX_BOUNDARY,
    RX_PENDING,
    RX_WORD
  } rx_state_t;

  rx_state_t   rx_state;
  hit_t        received_log[$];
  logic [7:0]  rx_bytes[8];
  int          rx_count;
  int          group_words = 0;
  logic [15:0] group_crc = 16'hFFFF;
  real         word_start;
  real         up_fall_time;
  real         last_word_end;
  real         last_word_before;
  real         last_crc_end;
  int          idle_bits;
  int          crc_groups;
  int          hits_received;
  bit          saturation_check;
  bit          merge_check;
  int          merge_idle;
  int          merge_groups;
  bit          latency_check;
  real         latency_max;
  int          latency_count;
  int          latency_after_crc;
  int          latency_limit = 64;

  // a netlist starts from any state, so the uplink is judged from the first reset on
  bit reset_applied;
  bit link_in_test;
  int up_bit;
  int word_bit;

  always @(negedge rst_n) begin
    reset_applied = 1;
    rx_state = RX_BOUNDARY;
    group_words = 0;
    group_crc = 16'hFFFF;
    up_bit = 0;
    late_restart();
  end

  function automatic void receive_word(logic [63:0] word);
    group_words++;
    group_crc = crc16_word(group_crc, word);
    last_word_end = up_fall_time + core_period;
    if (word[63:58] == 6'(TAG_REPLY)) begin
      check_reply(word, word_start);
    end else if (word[63] == 1'b0 && hits_unknown) begin
      hits_received++;
      unknown_hit(hit_from_word(word));
    end else if (word[63] == 1'b0) begin
      hit_t  hit = hit_from_word(word);
      string text = scoreboard.receive(hit);
      hits_received++;
      received_log.push_back(hit);
      if (text != "") fail(text);
      if (latency_check) measure_latency(hit);
    end else begin
      fail($sformatf("word 0x%016x with an unknown tag", word));
    end
  endfunction

  // with entries lost, a hit closes at the first entry taken after its window, so the hits of a
  // bank may leave out of time order by the spacing of the entries taken (5 periods at most with
  // core_clk at 50 ns)
  localparam int ORDER_SLACK = 16;

  function automatic void unknown_hit(hit_t hit);
    hit_t newest = scoreboard.last;
    if (scoreboard.have_last && time_older(hit.coarse, time_add(newest.coarse, -ORDER_SLACK))) begin
      fail($sformatf("order: %s long after %s", hit_text(hit), hit_text(newest)));
    end
    if (!scoreboard.have_last || time_older(scoreboard.last.coarse, hit.coarse)) begin
      scoreboard.last = hit;
      scoreboard.have_last = 1;
    end
  endfunction

  function automatic bit reply_on_uplink();
    return (rx_state != RX_BOUNDARY && rx_bytes[0][7:2] == 6'(TAG_REPLY))
        || (up_frame && up_data[7:2] == 6'(TAG_REPLY));
  endfunction

  function automatic void measure_latency(hit_t hit);
    int  close_time = time_add(hit.coarse, 16);
    real latency;
    if (!frame_end.exists(close_time)) begin
      fail($sformatf("no frame recorded for time %0d", close_time));
      return;
    end
    // a hit counts as isolated when no other word was on the uplink after its last frame
    if (last_word_before > frame_end[close_time]) return;
    latency = (word_start - frame_end[close_time]) / core_period;
    latency_count++;
    if (last_crc_end > frame_end[close_time]) latency_after_crc++;
    if (latency > latency_max) latency_max = latency;
    if (latency > latency_limit) begin
      fail($sformatf("hit %s started %0.1f core cycles after its last frame", hit_text(hit),
                     latency));
    end
  endfunction

  always @(posedge up_clk) begin
    if (rst_n && (!test_mode || link_in_test) && reset_applied) begin
      late_sample();
      case (rx_state)
        RX_BOUNDARY: begin
          if (up_frame) begin
            rx_bytes[0] = up_data;
            word_start = up_fall_time;
            word_bit = up_bit;
            rx_state = RX_PENDING;
          end else begin
            idle_bits++;
            if (up_data != 0) fail($sformatf("idle bit time with data 0x%02x", up_data));
            if (group_words > 0) fail($sformatf("idle bit time with %0d words unprotected",
                                                group_words));
            if (saturation_check) begin
              fail("idle bit time while hits wait");
            end
            if (merge_check) begin
              merge_idle++;
              if (merge_idle <= 4) fail("merge: idle bit time while the banks hold eligible hits");
            end
          end
        end
        RX_PENDING: begin
          if (up_frame) begin
            automatic logic [15:0] crc = {rx_bytes[0], up_data};
            if (group_words == 0) fail("CRC without words");
            if (crc != group_crc) begin
              fail($sformatf("CRC 0x%04x, expected 0x%04x over %0d words", crc, group_crc,
                             group_words));
            end
            if (saturation_check && group_words != 16) begin
              fail($sformatf("group of %0d words while hits wait", group_words));
            end
            if (merge_check && group_words != 16) begin
              merge_groups++;
              if (merge_groups <= 4) begin
                fail($sformatf("merge: CRC after %0d words while the banks hold eligible hits",
                               group_words));
              end
            end
            crc_groups++;
            group_words = 0;
            group_crc = 16'hFFFF;
            last_crc_end = $realtime + core_period;
            rx_state = RX_BOUNDARY;
          end else begin
            if (group_words >= 16) fail("word after 16 words without a CRC");
            rx_bytes[1] = up_data;
            rx_count = 2;
            rx_state = RX_WORD;
          end
        end
        RX_WORD: begin
          if (up_frame) fail("frame marker inside a word");
          rx_bytes[rx_count] = up_data;
          rx_count++;
          if (rx_count == 8) begin
            logic [63:0] word;
            for (int i = 0; i < 8; i++) word[63-8*i-:8] = rx_bytes[i];
            last_word_before = last_word_end;
            receive_word(word);
            if (late_enable) uplink_words.push_back('{first: word_bit, word: word});
            rx_state = RX_BOUNDARY;
          end
        end
      endcase
      up_bit++;
    end
  end

  // A second receiver joins the stream late or misses one frame pulse, and must find the word
  // and CRC boundaries again from up_frame alone. It counts as aligned after a CRC that matches
  // a whole group seen since an earlier CRC, and from then on every word must equal the one
  // that the first receiver took at the same bit time.
  localparam int ALIGN_GROUPS = 3;

  typedef struct {
    int          first;
    logic [63:0] word;
  } sent_word_t;

  sent_word_t  uplink_words[$];
  int          late_join = -1;
  int          late_mask = -1;
  int          mask_bit = -1;
  bit          late_enable;
  bit          late_ready;
  logic        late_frame;
  logic [7:0]  late_data;
  int          late_index;
  bit          late_joined;
  bit          late_aligned;
  bit          late_clean;
  bit          late_gave_up;
  int          late_hunt_from;
  int          late_hunt_crcs;
  rx_state_t   late_state;
  logic [7:0]  late_bytes[8];
  int          late_count;
  int          late_first;
  int          late_words;
  logic [15:0] late_crc;
  int          late_checked;
  int          late_checked_since;
  int          late_crcs_checked;
  int          late_losses;
  string       late_history[$];

  // one frame pulse at the start of a word or CRC is hidden from the second receiver
  function automatic void late_sample();
    if (!late_enable) return;
    late_frame = up_frame;
    late_data = up_data;
    late_index = up_bit;
    if (late_mask >= 0 && mask_bit < 0 && up_bit >= late_mask && up_frame
        && rx_state == RX_BOUNDARY) begin
      late_frame = 0;
      mask_bit = up_bit;
      late_history.push_back($sformatf("frame pulse masked at bit time %0d", up_bit));
    end
    late_ready = 1;
  endfunction

  function automatic void late_restart();
    uplink_words.delete();
    late_ready = 0;
    late_state = RX_BOUNDARY;
    late_words = 0;
    late_crc = 16'hFFFF;
  endfunction

  function automatic void late_hunt(int index, string reason);
    late_aligned = 0;
    late_clean = 0;
    late_hunt_from = index;
    late_hunt_crcs = 0;
    late_checked_since = 0;
    late_history.push_back($sformatf("hunting from bit time %0d (%s)", index, reason));
  endfunction

  // once aligned, only the masked pulse may explain a fault
  function automatic void late_fault(int index, string text);
    if (!late_aligned) begin
      late_clean = 0;
    end else if (mask_bit >= 0 && late_losses == 0) begin
      late_losses++;
      late_hunt(index, text);
    end else begin
      fail($sformatf("second receiver at bit time %0d: %s", index, text));
    end
  endfunction

  function automatic void late_group_end(int index, logic [15:0] crc);
    if (late_aligned) begin
      if (late_words == 0 || crc != late_crc) begin
        late_fault(index, $sformatf("CRC 0x%04x, expected 0x%04x over %0d words", crc, late_crc,
                                    late_words));
      end else begin
        late_crcs_checked++;
      end
    end else begin
      late_hunt_crcs++;
      if (late_clean && late_words > 0 && crc == late_crc) begin
        late_aligned = 1;
        late_history.push_back($sformatf("aligned at bit time %0d, %0d bit times and %0d CRCs later",
                                         index, index - late_hunt_from, late_hunt_crcs));
      end else if (late_hunt_crcs >= ALIGN_GROUPS && !late_gave_up) begin
        late_gave_up = 1;
        fail($sformatf("second receiver not aligned %0d CRCs after bit time %0d", ALIGN_GROUPS,
                       late_hunt_from));
      end
    end
    late_words = 0;
    late_crc = 16'hFFFF;
    late_clean = 1;
  endfunction

  function automatic void late_word(int index, logic [63:0] word);
    late_words++;
    late_crc = crc16_word(late_crc, word);
    while (uplink_words.size() > 0 && uplink_words[0].first < late_first) begin
      sent_word_t missed = uplink_words.pop_front();
      if (late_aligned) begin
        late_fault(index, $sformatf("word 0x%016x of bit time %0d missed", missed.word,
                                    missed.first));
      end
    end
    if (!late_aligned) begin
      if (uplink_words.size() > 0 && uplink_words[0].first == late_first) begin
        void'(uplink_words.pop_front());
      end
    end else if (uplink_words.size() == 0 || uplink_words[0].first != late_first) begin
      late_fault(index, $sformatf("word 0x%016x from bit time %0d, where no word started", word,
                                  late_first));
    end else if (uplink_words[0].word !== word) begin
      late_fault(index, $sformatf("word 0x%016x from bit time %0d, sent 0x%016x", word,
                                  late_first, uplink_words[0].word));
      void'(uplink_words.pop_front());
    end else begin
      void'(uplink_words.pop_front());
      late_checked++;
      late_checked_since++;
    end
  endfunction

  function automatic void late_step(logic frame, logic [7:0] data, int index);
    if (!late_joined) begin
      if (index < late_join) return;
      late_joined = 1;
      late_restart();
      if (late_join >= 0) begin
        late_hunt(index, "join");
      end else begin
        late_aligned = 1;
        late_clean = 1;
      end
    end
    case (late_state)
      RX_BOUNDARY: begin
        if (frame) begin
          late_bytes[0] = data;
          late_first = index;
          late_state = RX_PENDING;
        end else if (data != 0) begin
          late_fault(index, $sformatf("idle bit time with data 0x%02x", data));
        end
      end
      RX_PENDING: begin
        if (frame) begin
          late_group_end(index, {late_bytes[0], data});
          late_state = RX_BOUNDARY;
        end else begin
          late_bytes[1] = data;
          late_count = 2;
          late_state = RX_WORD;
        end
      end
      RX_WORD: begin
        if (frame) begin
          late_fault(index, "frame marker inside a word");
          late_bytes[0] = data;
          late_first = index;
          late_state = RX_PENDING;
        end else begin
          late_bytes[late_count] = data;
          late_count++;
          if (late_count == 8) begin
            logic [63:0] word;
            for (int i = 0; i < 8; i++) word[63-8*i-:8] = late_bytes[i];
            late_word(index, word);
            late_state = RX_BOUNDARY;
          end
        end
      end
    endcase
  endfunction

  // runs after the first receiver has taken the same bit time
  always @(negedge up_clk) begin
    if (late_ready) begin
      late_ready = 0;
      late_step(late_frame, late_data, late_index);
    end
  end

  function automatic void late_report();
    foreach (late_history[i]) $display("second receiver: %s", late_history[i]);
    $display("second receiver: %0d words and %0d CRCs checked, %0d words since the last alignment",
             late_checked, late_crcs_checked, late_checked_since);
    if (!late_joined) fail("second receiver never joined the uplink");
    if (late_mask >= 0 && mask_bit < 0) fail("no frame pulse was masked");
    if (mask_bit >= 0 && late_losses == 0) fail($sformatf("frame pulse masked at bit time %0d went unnoticed", mask_bit));
    if (!late_aligned) fail("second receiver not aligned at the end of the run");
    if (late_checked_since == 0) fail("second receiver checked no word after aligning");
  endfunction

  // uplink pins change only right after a falling edge of up_clk
  real up_change_time;
  real up_edge_time;
  bit  pin_check;

  always @(up_frame or up_data) up_change_time = $realtime;

  always @(posedge up_clk) begin
    if (pin_check && up_change_time > up_fall_time + 1.0) begin
      fail($sformatf("uplink pins changed at %0.3f ns, not after a falling edge", up_change_time));
    end
  end

  // the check runs before the falling edge time moves on
  always @(negedge up_clk) begin
    if (pin_check && up_change_time > up_fall_time + 1.0 && up_change_time < $realtime) begin
      fail($sformatf("uplink pins changed at %0.3f ns, not after a falling edge", up_change_time));
    end
    up_fall_time = $realtime;
  end

  always @(up_clk) begin
    if (pin_check && rst_n && up_edge_time > 0.0
        && ($realtime - up_edge_time > core_period + 0.1
            || $realtime - up_edge_time < core_period - 0.1)) begin
      fail($sformatf("up_clk half period %0.3f ns", $realtime - up_edge_time));
    end
    up_edge_time = $realtime;
  end

  // outputs known after reset, low in reset, scan outputs low outside test mode
  real reset_rise_time;
  real reset_fall_time;

  always @(negedge rst_n) reset_fall_time = $realtime;

  always @(posedge core_clk) begin
    if ($realtime > 20.0) begin
      if (!test_mode && scan_out !== 4'b0000) begin
        fail($sformatf("scan_out 0x%0x outside test mode", scan_out));
      end
      if (!rst_n && $realtime - reset_fall_time > 1.0
          && {up_clk, up_frame, up_data} !== '0) begin
        fail($sformatf("uplink outputs not low in reset (up_clk %b, up_frame %b, up_data 0x%02x)",
                       up_clk, up_frame, up_data));
      end
      if (rst_n && $realtime - reset_rise_time > 10 * core_period
          && $isunknown({up_clk, up_frame, up_data})) begin
        fail("unknown uplink output");
      end
    end
  end

  // chip reset, released at least 1 ns away from ADC and downlink edges
  int  early_sequence;
  real early_last_time;

  task automatic early_packet();
    early_sequence = new_sequence();
    pending_requests.push_back('{command: CMD_READ, address: REG_ID, data: 0,
                                 id: early_sequence});

    // fill symbols at the second and third edges, the start code at the fourth
    @(posedge dl_clk);
    #1;
    dl_queue.push_back(dl_reset_fill);
    dl_queue.push_back(dl_reset_fill);
    for (int i = 0; i < 28; i++) dl_queue.push_back(packet_bits(CMD_READ, REG_ID, 0)[55-2*i-:2]);
    wait (dl_queue.size() == 0);
    @(posedge dl_clk);
    early_last_time = $realtime;
    dl_lock = 0;
  endtask

  // the uplink pin checks pause while the core clock changes period
  task automatic set_core_period(real period);
    pin_check = 0;
    @(posedge core_clk);
    core_period = period;
    repeat (4) @(posedge up_clk);
    pin_check = 1;
  endtask

  task automatic chip_reset(real low_ns, bit early);
    pin_check = 0;
    rst_n = 0;
    #(low_ns);
    forever begin
      real dl_phase;
      @(posedge adc_clk);
      #3.0;
      dl_phase = $realtime - 2.71;
      dl_phase = dl_phase - 12.5 * $floor(dl_phase / 12.5);
      if (dl_phase > 1.5 && dl_phase < 11.0) break;
    end

    // model and checkers restart with the time base
    registers.reset();
    lanes.reset_all();
    scoreboard.clear();
    frame_end.delete();
    last_entry = '{default: -1};
    model_adc_hold = 0;
    model_core_hold = 0;
    pending_requests.delete();
    dl_queue.delete();
    up_edge_time = 0.0;
    if (early) dl_lock = 1;
    rst_n = 1;
    reset_rise_time = $realtime;
    for (int p = 0; p < PORTS; p++) start_frames(p, 3);
    if (early) begin
      fork
        early_packet();
      join_none
    end

    @(posedge up_clk);
    if ($realtime - reset_rise_time > 4 * core_period + 0.5) begin
      fail($sformatf("up_clk started %0.1f ns after reset", $realtime - reset_rise_time));
    end
    up_fall_time = $realtime;
    up_change_time = 0.0;
    pin_check = 1;
  endtask

  task automatic default_pedestals(int low, int high);
    for (int c = 0; c < CHANNELS; c++) begin
      pedestal_level[c].delete();
      pedestal_from[c].delete();
      set_pedestal(c, 0, random.range(low, high));
    end
  endtask

  // wait for the model's hits to arrive, with the uplink quiet for a while at the end
  task automatic drain(real quiet_ns, real limit_ns);
    real limit = $realtime + limit_ns;
    int  seen = hits_received;
    real quiet_since = $realtime;
    while ($realtime < limit) begin
      @(posedge core_clk);
      if (hits_received != seen) begin
        seen = hits_received;
        quiet_since = $realtime;
      end
      if (scoreboard.pending() == 0 && pending_requests.size() == 0
          && $realtime - quiet_since > quiet_ns) break;
    end
  endtask

  task automatic finish_run();
    drain(2000.0, 100000.0);
    if (scoreboard.pending() != 0) begin
      fail($sformatf("%0d hits of the model never arrived", scoreboard.pending()));
      for (int b = 0; b < BANKS; b++) begin
        if (scoreboard.expected[b].size() > 0) begin
          fail($sformatf("bank %0d waits for %s", b, hit_text(scoreboard.expected[b][0].hit)));
        end
      end
    end
    if (pending_requests.size() != 0) fail($sformatf("%0d packets not answered",
                                                     pending_requests.size()));
    $display("hits: model %0d, received %0d; replies %0d; CRC groups %0d; idle bit times %0d",
             model_hits, hits_received, replies_received, crc_groups, idle_bits);
    if (late_enable) late_report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // CONTROL write with the window in which it may or may not have acted
  task automatic control_set(int value, bit core);
    int          packet_id = new_sequence();
    logic [15:0] data;
    send_packet(CMD_WRITE, REG_CONTROL, value, 4, packet_id);
    hits_optional = 1;
    wait_reply(packet_id, data);
    #300.0;
    model_hold(core);
    hits_optional = 0;
  endtask

  // CONTROL clear with the first frames at the first moment they must be accepted
  task automatic release_on_reply(int packet_id, bit core);
    while (!reply_time_of.exists(packet_id)) @(posedge core_clk);
    model_release(core);
    scoreboard.purge();
    restart_frames_after(reply_time_of[packet_id]);
  endtask

  task automatic control_clear(int value, bit core);
    int packet_id = new_sequence();
    int follow = new_sequence();
    logic [15:0] data;
    stop_frames();
    restart_period = -1;
    fork
      release_on_reply(packet_id, core);
    join_none
    send_packet(CMD_WRITE, REG_CONTROL, value, 4, packet_id);

    // a read at the minimum gap right behind it
    send_packet(CMD_READ, REG_CONTROL, 0, 4, follow);
    wait_reply(follow, data);
    while (restart_period < 0) @(posedge adc_clk);
  endtask

  // rst_n starts high for a few clock edges, so that every synchronized reset net falls when
  // it is asserted and the asynchronous resets behind them act in simulation
  task automatic begin_run(bit early);
    clear_stimulus();
    #100.0;
    chip_reset(100.0, early);
  endtask

  function automatic void fast_train(int channel, int start, int stop, int spacing,
                                     int amplitude);
    int shape[$];
    shape_fast(amplitude, shape);
    set_train(channel, start, stop, spacing, shape);
  endfunction

  // full-scale trains on every channel, a pulse every 16 samples (17 on every fourth channel)
  function automatic void full_scale_trains(int start, int stop);
    for (int c = 0; c < CHANNELS; c++) begin
      fast_train(c, start + random.range(0, 15), stop, c % 4 == 3 ? 17 : 16,
                 1023 - pedestal_level[c][0]);
    end
  endfunction

  function automatic void random_shape(int kind, int amplitude, ref int shape[$]);
    int second[$];
    case (kind)
      0: shape_fast(amplitude, shape);
      1: shape_linear(amplitude, random.range(1, 6), random.range(2, 20), shape);
      2: shape_crrc(amplitude, 1.0 + random.range(0, 15) / 10.0, random.range(0, 9) / 10.0,
                    0.0, shape);
      3: shape_crrc(amplitude, 1.2 + random.range(0, 10) / 10.0, random.range(0, 9) / 10.0,
                    0.3, shape);
      4: shape_linear(random.range(120, 250), random.range(16, 24), 3, shape);
      default: begin
        int delay = random.range(3, 9);
        shape_fast(amplitude, shape);
        shape_fast(amplitude / 2, second);
        for (int i = 0; i < delay; i++) second.push_front(0);
        while (shape.size() < second.size()) shape.push_back(0);
        foreach (second[i]) shape[i] += second[i];
      end
    endcase
  endfunction

  task automatic read_count(int address, output int count);
    logic [15:0] low;
    logic [15:0] high;
    read_reg(address, low);
    read_reg(address + 1, high);
    count = {high, low};
  endtask

  // counter snapshot of one port, the capturing read timed to a period end
  task automatic snapshot(int port, int extra_edges, output int accepted, output int dropped,
                          output int period);
    logic [15:0] low;
    logic [15:0] high;
    int          packet_id = new_sequence();
    real         last_time;
    wait_periods(2);
    do @(posedge adc_clk); while (adc_edge % 20 != 2);
    period = (adc_edge - 22) / 20;

    // Two edges more place the capture about 190 ns after the period ends, clear of the count
    // of the period's own entry, now that a packet acts 2 to 4 core cycles after its last
    // symbol is sampled.
    repeat (extra_edges + 2) @(posedge dl_clk);
    dl_acquire();
    pending_requests.push_back('{command: CMD_READ, address: REG_COUNTERS + 4 * port, data: 0,
                                 id: packet_id});
    dl_push(packet_bits(CMD_READ, REG_COUNTERS + 4 * port, 0), 28, 0, last_time);
    dl_lock = 0;
    wait_reply(packet_id, low);
    read_reg(REG_COUNTERS + 4 * port + 1, high);
    accepted = {high, low};
    read_count(REG_COUNTERS + 4 * port + 2, dropped);
  endtask

  // every dropped hit is counted in its bank
  task automatic lost_accounting(bit require_loss);
    logic [15:0] lost;
    for (int b = 0; b < BANKS; b++) begin
      int remaining = 0;
      foreach (scoreboard.expected[b][i]) if (!scoreboard.expected[b][i].optional) remaining++;
      read_reg(REG_LOST + b, lost);
      $display("bank %0d: %0d hits stored by the model, %0d received, LOST %0d", b,
               scoreboard.stored[b], scoreboard.received[b], lost);
      if (lost != scoreboard.dropped[b] + remaining) begin
        fail($sformatf("bank %0d LOST %0d, but %0d hits were dropped", b, lost,
                       scoreboard.dropped[b] + remaining));
      end
      if (require_loss && lost == 0) fail($sformatf("bank %0d never dropped a hit", b));
      scoreboard.expected[b].delete();
    end
  endtask

  task automatic run_workload();
    int  start;
    int  accepted_before[PORTS];
    int  accepted_after[PORTS];
    int  dropped_before[PORTS];
    int  dropped_after[PORTS];
    int  period_before[PORTS];
    int  period_after[PORTS];
    real input_msps = 0.0;
    int  dropped_samples = 0;
    int  edges = 8;
    int  peak_period;

    default_pedestals(20, 60);
    begin_run(0);
    write_reg(REG_CFD, 'h08);
    start = current_period() + 4;
    full_scale_trains(start, start + 100000);

    // replies at the highest packet rate take uplink time from the hits
    wait_period(start + 200);
    for (int p = 0; p < PORTS; p++) begin
      snapshot(p, edges, accepted_before[p], dropped_before[p], period_before[p]);
    end
    saturation_check = 1;
    start_flood();
    wait_period(start + 3200);
    flood_pause = 1;
    wait_periods(4);
    for (int p = 0; p < PORTS; p++) begin
      snapshot(p, edges, accepted_after[p], dropped_after[p], period_after[p]);
    end
    flood_pause = 0;

    for (int p = 0; p < PORTS; p++) begin
      int frames = period_after[p] - period_before[p];
      int accepted = accepted_after[p] - accepted_before[p];
      $display("port %0d: %0d samples accepted and %0d dropped in %0d frames", p, accepted,
               dropped_after[p] - dropped_before[p], frames);
      if (accepted != 8 * frames) begin
        fail($sformatf("port %0d accepted %0d samples in %0d frames", p, accepted, frames));
      end
      input_msps += accepted / (frames * FRAME_NS / 1000.0);
      dropped_samples += dropped_after[p] - dropped_before[p];
    end
    $display("FIGURE input_msps %0.3f", input_msps);
    $display("FIGURE dropped_samples %0d", dropped_samples);

    // The power peak starts when every bank has been seen to drop hits, and ends with the last
    // full-scale frame. The banks must keep dropping hits through it.
    wait_overflow(600000.0);
    #20000.0;
    peak_period = current_period();
    for (int c = 0; c < CHANNELS; c++) train_stop[c] = peak_period;
    wait_period(peak_period + 1);
    $display("peak: %0d hit words, %0d replies and %0d CRCs in %0d bit times", hits_received - peak_hits,
             replies_received - peak_replies, crc_groups - peak_groups, up_bit - peak_bits);
    for (int b = 0; b < BANKS; b++) begin
      if (lost_seen[b] <= peak_lost[b]) fail($sformatf("bank %0d dropped no hit in the peak", b));
    end
    $display("FIGURE peak_start_ns %0.1f", peak_start);
    $display("FIGURE peak_end_ns %0.1f", period_end_time(peak_period));
    stop_flood();
    wait_periods(20);
    saturation_check = 0;
    merge_after_adc_reset();
    drain(5000.0, 400000.0);
    lost_accounting(1);

    // a core datapath reset clears the LOST counters
    control_set(2, 1);
    for (int b = 0; b < BANKS; b++) expect_reg(REG_LOST + b, 0);
    control_clear(0, 1);
  endtask

  // With about 2,000 hits stored and no pulses, CONTROL is set to 1 and cleared 4 periods
  // later, four times, and the uplink must stay busy with groups of 16 words throughout.
  task automatic merge_after_adc_reset();
    logic [15:0] value;
    int          first_hits;
    real         limit;
    merge_idle = 0;
    merge_groups = 0;
    merge_check = 1;
    for (int i = 0; i < 4; i++) begin
      int set_id = new_sequence();
      int clear_id = new_sequence();
      send_packet(CMD_WRITE, REG_CONTROL, 1, 4, set_id);
      send_packet(CMD_WRITE, REG_CONTROL, 0, 4 + i, clear_id);
      wait_reply(clear_id, value);
      model_hold(0);
      model_release(0);
    end
    first_hits = hits_received;
    limit = $realtime + 50000.0;
    while (hits_received < first_hits + 200 && $realtime < limit) @(posedge core_clk);
    merge_check = 0;
    $display("merge after ADC domain resets: %0d idle bit times, %0d short groups, %0d hits still expected",
             merge_idle, merge_groups, scoreboard.pending());
    if (merge_idle > 4 || merge_groups > 4) begin
      fail($sformatf("merge: %0d idle bit times and %0d short groups in all", merge_idle,
                     merge_groups));
    end
  endtask

  task automatic run_single();
    int cfd[4] = '{'h18, 'h0C, 'h34, 'h2F};
    int shift[4] = '{4, 0, 6, 15};
    int freeze[4] = '{32, 0, 255, 8};
    default_pedestals(80, 400);
    begin_run(0);

    // thresholds, one channel off
    write_reg(REG_CHANNEL + 3, 'h8064);
    write_reg(REG_CHANNEL + 9, 'h8014);
    write_reg(REG_CHANNEL + 17, 'h812C);
    write_reg(REG_CHANNEL + 22, 'h8000);
    write_reg(REG_CHANNEL + 30, 'h0028);

    for (int phase = 0; phase < 4; phase++) begin
      int base;
      if (phase > 0) begin
        control_set(1, 0);
        write_reg(REG_CFD, cfd[phase]);
        write_reg(REG_BASELINE, shift[phase]);
        write_reg(REG_FREEZE, freeze[phase]);
        control_clear(0, 0);
      end
      base = current_period() + 6;
      for (int slot = 0; slot < 2; slot++) begin
        int order[CHANNELS];
        foreach (order[i]) order[i] = i;
        for (int i = CHANNELS - 1; i > 0; i--) begin
          int j = random.range(0, i);
          int keep = order[i];
          order[i] = order[j];
          order[j] = keep;
        end
        for (int n = 0; n < 18; n++) begin
          int c = order[n];
          int shape[$];
          int kind = random.range(0, 6);
          int threshold = registers.channel[c] & 'h3FF;
          if (kind == 6) begin
            shape = '{threshold, threshold, threshold, 0, 0, 0, 0, 0, 0, threshold + 1,
                      threshold + 1, threshold + 1};
          end else begin
            random_shape(kind, random.range(30, 600), shape);
          end
          add_pulse(c, base + 40 * slot + random.range(0, 12), shape);
        end
      end
      wait_period(base + 2 * 40 + 30);
    end
  endtask

  task automatic run_pedestal();
    int step;
    int shape[$];
    default_pedestals(150, 600);
    begin_run(0);

    // pulses on the pedestal found at reset release
    for (int c = 0; c < CHANNELS; c++) begin
      shape_fast(random.range(100, 350), shape);
      add_pulse(c, 3 + c % 5, shape);
    end

    // steps above the threshold, below it, and down
    step = 60;
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 1) begin
        control_set(1, 0);
        write_reg(REG_FREEZE, 8);
        write_reg(REG_BASELINE, 2);
        control_clear(0, 0);
        step = restart_period + 10;
      end else if (phase == 2) begin
        control_set(1, 0);
        write_reg(REG_FREEZE, 0);
        write_reg(REG_BASELINE, 7);
        control_clear(0, 0);
        step = restart_period + 10;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        int level = pedestal_level[c][$];
        int size = c < 16 ? random.range(200, 300) : c < 24 ? -random.range(120, 200)
                 : random.range(10, 30);
        if (level + size > 900) size = -size;
        if (level + size < 30) size = -size;
        set_pedestal(c, step + c % 4, level + size);
        foreach (shape[i]) shape[i] = 0;
        for (int k = 0; k < 3; k++) begin
          shape_fast(random.range(80, 300), shape);
          add_pulse(c, step + (k == 0 ? 10 : k == 1 ? 40 : 90) + c % 3, shape);
        end
      end
      wait_period(step + 125);
    end
    threshold_writes();
  endtask

  // A write whose last CRC symbol is sampled at `last_edge`, found by shifting the phase of
  // dl_clk while the downlink is idle. The previous packet must have ended 125 ns before.
  task automatic write_at(int address, int data, real last_edge);
    int  packet_id = new_sequence();
    real push_edge = last_edge - 28 * DL_PERIOD;
    real last_time;
    dl_acquire();
    @(posedge dl_clk);
    if (push_edge < $realtime + 2 * DL_PERIOD) begin
      fail($sformatf("write to 0x%02x due at %0.1f ns cannot be placed", address, last_edge));
    end
    dl_skew = push_edge - $realtime - DL_PERIOD * $floor((push_edge - $realtime) / DL_PERIOD);
    while ($realtime < push_edge - 1.0) @(posedge dl_clk);
    pending_requests.push_back('{command: CMD_WRITE, address: address, data: data,
                                 id: packet_id});
    for (int i = 0; i < 28; i++) dl_queue.push_back(packet_bits(CMD_WRITE, address, data)[55-2*i-:2]);
    wait (dl_queue.size() == 0);
    @(posedge dl_clk);
    last_time = $realtime;
    sample_edge_of[packet_id] = last_time;
    dl_lock = 0;
  endtask

  // Channels at 200 with the baseline frozen on a plateau (FREEZE 255) and a shift of 15, which
  // keeps the baseline's integer part at 200 whichever configuration a sample takes. Each write
  // lands on a flat plateau of 600, at a phase swept over the period, and must never trigger.
  localparam int SWEEP_WRITES = 256;
  localparam int SWEEP_PHASES = 128;

  task automatic threshold_writes();
    int  first;
    int  step;
    int  plateau[$];
    int  dip[$];
    real last_write;
    real write_time[CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      pedestal_level[c].delete();
      pedestal_from[c].delete();
      set_pedestal(c, 0, 200);
    end
    begin_run(0);
    write_reg(REG_FREEZE, 'hFF);
    write_reg(REG_BASELINE, 15);
    plateau = '{30{600}};

    // Channel k % 32 steps 22 periods before write k. Rounds of 32 writes alternate between a
    // threshold of 700 to 999 set on a plateau that opened a hit, and 40 set on a plateau that
    // did not trigger.
    first = current_period() + 30;
    for (int k = 0; k < SWEEP_WRITES; k++) begin
      int write_period = first + 4 * k + k / SWEEP_PHASES;
      add_pulse(k % CHANNELS, write_period - 22, plateau);
    end
    for (int k = 0; k < SWEEP_WRITES; k++) begin
      int  write_period = first + 4 * k + k / SWEEP_PHASES;
      real phase = (k % SWEEP_PHASES) * FRAME_NS / SWEEP_PHASES;
      int  threshold = (k / CHANNELS) % 2 == 0 ? 700 + (k * 37) % 300 : 40;
      write_at(REG_CHANNEL + k % CHANNELS, 'h8000 | threshold,
               period_end_time(write_period - 1) + phase);
    end
    wait_period(first + 4 * SWEEP_WRITES + 30);

    // the threshold raised to 700 or 1000 in an open hit, before a dip and a rise to 300
    // The lane takes a port's channels one per cycle and alternates between its ports. Each
    // write is placed against its channel's slot, 70 to 30 ns ahead of it in steps of 1.25 ns,
    // which is where a write on the plateaus above has reached a sample first. A step moves one
    // period later where its write would follow the last one too closely.
    dip = '{600, 600, 600, 600, 600, 600, 600, 600, 0, 0, 300, 300, 300};
    step = current_period() + 30;
    last_write = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      real slot = nominal_period * (c % 8 + 9 * ((c / 8) % 2));
      real phase = FRAME_NS + slot - 70.0 + 1.25 * c;
      phase -= FRAME_NS * $floor(phase / FRAME_NS);
      if (c > 0) step += 4;
      if (c > 0 && period_end_time(step + 3) + phase < last_write + 33 * DL_PERIOD) step++;
      last_write = period_end_time(step + 3) + phase;
      write_time[c] = last_write;
      add_pulse(c, step, dip);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      write_at(REG_CHANNEL + c, c % 2 == 0 ? 'h82BC : 'h83E8, write_time[c]);
    end
    wait_period(step + 30);
  endtask

  task automatic run_config();
    int          unmapped[9] = '{'h0A, 'h0F, 'h18, 'h1F, 'h30, 'h3F, 'h60, 'h80, 'hFF};
    int          read_only[11] = '{'h00, 'h06, 'h07, 'h08, 'h09, 'h13, 'h20, 'h2F, 'h0B, 'h50, 'hFF};
    int          unknown[4] = '{'h00, 'h03, 'h80, 'hFF};
    int          places[6] = '{4, 5, 6, 7, 16, 27};
    logic [15:0] value;
    int          packet_id;
    logic [55:0] bits;
    default_pedestals(80, 200);
    dl_reset_fill = 2'b00;
    begin_run(1);
    wait_reply(early_sequence, value);
    reply_timing = 1;

    // reset values
    expect_reg(REG_ID, 'h7C01);
    for (int a = REG_CONTROL; a <= REG_TIMEOUTS; a++) begin
      int reset_value = a == REG_BASELINE ? 4 : a == REG_CFD ? 'h18 : a == REG_FREEZE ? 32 : 0;
      expect_reg(a, reset_value);
    end
    for (int b = 0; b < BANKS; b++) expect_reg(REG_LOST + b, 0);
    for (int c = 0; c < CHANNELS; c++) expect_reg(REG_CHANNEL + c, 'h8028);
    for (int p = 0; p < PORTS; p++) begin
      int accepted;
      int dropped;
      int sent = frames_sent[p];
      read_count(REG_COUNTERS + 4 * p, accepted);
      read_count(REG_COUNTERS + 4 * p + 2, dropped);
      if (accepted > 8 * frames_sent[p] || accepted < 8 * (sent - 3) || dropped != 0) begin
        fail($sformatf("port %0d counts %0d accepted and %0d dropped after %0d frames", p,
                       accepted, dropped, sent));
      end
    end

    // unmapped and read-only addresses, unknown commands
    foreach (unmapped[i]) read_reg(unmapped[i], value);
    foreach (read_only[i]) write_reg(read_only[i], 'hFFFF);
    foreach (unknown[i]) access(unknown[i], REG_CONTROL, 'h0003, value);
    expect_reg(REG_ID, 'h7C01);
    expect_reg(REG_CONTROL, 0);
    expect_reg(REG_BIST_STATUS, 0);
    expect_reg(REG_CRC_ERRORS, 0);

    // field masks
    write_reg(REG_BASELINE, 'hFFF7);
    write_reg(REG_CFD, 'hFFFF);
    write_reg(REG_FREEZE, 'hAB12);
    write_reg(REG_CONTROL, 'hFFFC);
    write_reg(REG_BIST_CONTROL, 'hFFFE);
    expect_reg(REG_BASELINE, 7);
    expect_reg(REG_CFD, 'h3F);
    expect_reg(REG_FREEZE, 'h12);
    expect_reg(REG_CONTROL, 0);

    // a read leaves its register as it was
    expect_reg(REG_BASELINE, 7);
    expect_reg(REG_CFD, 'h3F);
    expect_reg(REG_FREEZE, 'h12);
    expect_reg(REG_CONTROL, 0);
    expect_reg(REG_BIST_CONTROL, 0);
    expect_reg(REG_BIST_STATUS, 0);
    for (int c = 0; c < CHANNELS; c++) write_reg(REG_CHANNEL + c, (c * 'h1357) ^ 'h5A5A);
    for (int c = 0; c < CHANNELS; c++) expect_reg(REG_CHANNEL + c, ((c * 'h1357) ^ 'h5A5A) & 'h83FF);
    for (int c = 0; c < CHANNELS; c++) write_reg(REG_CHANNEL + c, 'h8028);
    write_reg(REG_BASELINE, 4);
    write_reg(REG_CFD, 'h18);
    write_reg(REG_FREEZE, 32);

    // bad CRC
    bits = packet_bits(CMD_WRITE, REG_CHANNEL + 7, 'h1111);
    send_unanswered(bits ^ 56'h100, 28, 4);
    expect_reg(REG_CRC_ERRORS, 1);
    expect_reg(REG_CHANNEL + 7, 'h8028);

    // a start code after 3 idle symbols is not recognised
    packet_id = new_sequence();
    send_packet(CMD_READ, REG_ID, 0, 4, packet_id);
    send_unanswered(packet_bits(CMD_WRITE, REG_CHANNEL + 7, 'h5555), 28, 3);
    wait_reply(packet_id, value);
    expect_reg(REG_CHANNEL + 7, 'h8028);

    // a pause well short of the time-out is no drop
    packet_id = new_sequence();
    dl_acquire();
    pending_requests.push_back('{command: CMD_WRITE, address: REG_CHANNEL + 8, data: 'h8111,
                                 id: packet_id});
    begin
      real last_time;
      bits = packet_bits(CMD_WRITE, REG_CHANNEL + 8, 'h8111);
      dl_push(bits, 28, 4, last_time, 16);
      dl_run = 0;
      #(25 * core_period);
      dl_run = 1;
      wait (dl_queue.size() == 0);
    end
    dl_lock = 0;
    wait_reply(packet_id, value);
    expect_reg(REG_CHANNEL + 8, 'h8111);

    // downlink clock stopped mid-packet
    dl_acquire();
    begin
      real last_time;
      dl_push(packet_bits(CMD_WRITE, REG_CHANNEL + 9, 'h1234), 12, 4, last_time, 0);
      dl_run = 0;
      #1000.0;
      dl_run = 1;
    end
    dl_lock = 0;
    expect_reg(REG_TIMEOUTS, 1);
    expect_reg(REG_CHANNEL + 9, 'h8028);

    // cut short and followed by idle, whose symbols complete it with a bad CRC
    bits = packet_bits(CMD_WRITE, REG_CHANNEL + 10, 'h4321);
    if (packet_bits(CMD_WRITE, REG_CHANNEL + 10, 'h4000) == (bits & ~56'h3FFFFFF)) begin
      fail("cut-short packet would pass its CRC");
    end
    send_unanswered(bits, 15, 4);
    packet_id = new_sequence();
    send_packet(CMD_READ, REG_CRC_ERRORS, 0, 13 + 4, packet_id);
    wait_reply(packet_id, value);
    if (value != 2) fail($sformatf("CRC_ERRORS %0d after the cut-short packet", value));
    expect_reg(REG_TIMEOUTS, 1);
    expect_reg(REG_CHANNEL + 10, 'h8028);

    // good packets afterwards
    for (int i = 0; i < 6; i++) begin
      write_reg(REG_CHANNEL + 11 + i, 'h8100 + i);
      expect_reg(REG_CHANNEL + 11 + i, 'h8100 + i);
    end
    expect_reg(REG_CRC_ERRORS, 2);

    // pauses of 475 ns at several places of a packet, which with core_clk at 7.48 ns are 63.5
    // core cycles from one symbol to the next, short of the time-out
    set_core_period(7.48);
    foreach (places[i]) begin
      packet_id = new_sequence();
      dl_acquire();
      pending_requests.push_back('{command: CMD_WRITE, address: REG_CHANNEL + 20 + i,
                                   data: 'h8200 + places[i], id: packet_id});
      begin
        real last_time;
        bits = packet_bits(CMD_WRITE, REG_CHANNEL + 20 + i, 'h8200 + places[i]);
        dl_push(bits, 28, 4, last_time, 28 - places[i]);
        dl_pause(475.0);
        wait (dl_queue.size() == 0);
      end
      dl_lock = 0;
      wait_reply(packet_id, value);
      expect_reg(REG_CHANNEL + 20 + i, 'h8200 + places[i]);
    end
    expect_reg(REG_TIMEOUTS, 1);

    // a pause of 525 ns, past the time-out
    dl_acquire();
    begin
      real last_time;
      dl_push(packet_bits(CMD_WRITE, REG_CHANNEL + 27, 'h8311), 28, 4, last_time, 22);
      dl_pause(525.0);
      wait (dl_queue.size() == 0);
    end
    dl_lock = 0;
    expect_reg(REG_TIMEOUTS, 2);
    expect_reg(REG_CHANNEL + 27, 'h8028);
    expect_reg(REG_CRC_ERRORS, 2);
    set_core_period(nominal_period);

    // dl_clk stopped right after the last CRC symbol, then after one idle symbol more
    for (int extra = 0; extra < 2; extra++) begin
      real last_time;
      packet_id = new_sequence();
      dl_acquire();
      pending_requests.push_back('{command: CMD_READ, address: REG_CHANNEL + 12 + extra,
                                   data: 'h0F0F, id: packet_id});
      dl_push(packet_bits(CMD_READ, REG_CHANNEL + 12 + extra, 'h0F0F), 28, 4, last_time);
      sample_edge_of[packet_id] = last_time;
      repeat (extra) @(posedge dl_clk);
      dl_pause(750.0);
      dl_lock = 0;
      wait_reply(packet_id, value);
      if (value === 'x) begin
        fail($sformatf("packet %0d lost when dl_clk stopped %0d edges after its last CRC symbol",
                       packet_id, extra));
      end
    end
    expect_reg(REG_TIMEOUTS, 2);

    // dl_clk stopped after the start code, for 101 core cycles (a drop) and 56 (none)
    dl_acquire();
    begin
      real last_time;
      dl_push(packet_bits(CMD_WRITE, REG_CHANNEL + 28, 'h8155), 28, 4, last_time, 24);
      dl_pause(750.0);
      wait (dl_queue.size() == 0);
    end
    dl_lock = 0;
    expect_reg(REG_TIMEOUTS, 3);
    expect_reg(REG_CHANNEL + 28, 'h8028);
    packet_id = new_sequence();
    dl_acquire();
    pending_requests.push_back('{command: CMD_WRITE, address: REG_CHANNEL + 29, data: 'h8177,
                                 id: packet_id});
    begin
      real last_time;
      dl_push(packet_bits(CMD_WRITE, REG_CHANNEL + 29, 'h8177), 28, 4, last_time, 24);
      dl_pause(412.5);
      wait (dl_queue.size() == 0);
    end
    dl_lock = 0;
    wait_reply(packet_id, value);
    expect_reg(REG_CHANNEL + 29, 'h8177);
    expect_reg(REG_TIMEOUTS, 3);

    reply_timing = 0;
    $display("%0d replies timed on a free uplink", replies_timed);
    if (replies_late > 4) begin
      fail($sformatf("%0d of %0d timed replies outside 7 to 10 core cycles after the last CRC symbol",
                     replies_late, replies_timed));
    end
    if (replies_timed < 50) fail($sformatf("only %0d replies timed", replies_timed));
  endtask

  task automatic poll_bist(real limit_ns, output logic [15:0] status, output int packet_id);
    real limit = $realtime + limit_ns;
    do begin
      #5000.0;
      packet_id = new_sequence();
      send_packet(CMD_READ, REG_BIST_STATUS, 0, 4, packet_id);
      wait_reply(packet_id, status);
    end while (!status[0] && $realtime < limit);
    if (status !== 16'hFF01) fail($sformatf("BIST_STATUS 0x%04x at the end of a run", status));
  endtask

  task automatic start_bist();
    int          packet_id = new_sequence();
    logic [15:0] value;
    send_packet(CMD_WRITE, REG_BIST_CONTROL, 1, 4, packet_id);
    hits_optional = 1;
    wait_reply(packet_id, value);
    #300.0;
    if (!model_core_hold) model_hold(1);
    hits_optional = 0;
    read_reg(REG_BIST_STATUS, value);
    if (value[1:0] != 2'b10) fail($sformatf("BIST_STATUS 0x%04x after the start", value));
  endtask

  task automatic single_pulses(int first, int count);
    int shape[$];
    for (int i = 0; i < count; i++) begin
      int c = random.range(0, 31);
      random_shape(random.range(0, 3), random.range(80, 500), shape);
      add_pulse(c, first + 30 * (i / 8) + random.range(0, 20), shape);
    end
  endtask

  task automatic run_bist();
    int          packet_id;
    int          start;
    logic [15:0] status;
    default_pedestals(30, 60);
    begin_run(0);
    write_reg(REG_CFD, 'h08);
    start = current_period() + 4;
    full_scale_trains(start, start + 1000);
    wait_period(start + 120);

    // run started in mid-traffic, with a second start ignored
    start_bist();
    write_reg(REG_BIST_CONTROL, 1);
    start = current_period();
    for (int c = 0; c < CHANNELS; c++) train_stop[c] = start + 500;
    wait_period(start + 600);
    stop_frames();
    poll_bist(300000.0, status, packet_id);
    expect_reg(REG_BIST_FAIL, 0);
    model_release(1);
    scoreboard.purge();
    restart_frames_after(reply_time_of[packet_id]);
    single_pulses(restart_period + 10, 24);
    wait_period(restart_period + 70);

    // run with the core datapath held in reset
    control_set(2, 1);
    start_bist();
    poll_bist(300000.0, status, packet_id);
    expect_reg(REG_BIST_FAIL, 0);
    control_clear(0, 1);
    single_pulses(restart_period + 10, 24);
    wait_period(restart_period + 70);
  endtask

  // back-to-back reads take uplink time from the hits, so the banks fill sooner
  bit  flood_run;
  bit  flood_pause;
  int  lost_seen[BANKS];
  real peak_start = -1.0;
  int  peak_lost[BANKS];
  int  peak_hits;
  int  peak_replies;
  int  peak_groups;
  int  peak_bits;

  task automatic flood_reads();
    logic [15:0] lost;
    int          bank = 0;
    while (flood_run) begin
      if (flood_pause) begin
        @(posedge dl_clk);
        continue;
      end
      read_reg(REG_LOST + bank, lost);
      if (lost < lost_seen[bank]) fail($sformatf("LOST_%0d fell from %0d to %0d", bank,
                                                 lost_seen[bank], lost));
      lost_seen[bank] = lost;
      bank = (bank + 1) % BANKS;
      if (peak_start < 0.0 && !(0 inside {lost_seen})) begin
        peak_start = $realtime;
        peak_lost = lost_seen;
        peak_hits = hits_received;
        peak_replies = replies_received;
        peak_groups = crc_groups;
        peak_bits = up_bit;
      end
    end
  endtask

  task automatic start_flood();
    lost_seen = '{default: 0};
    flood_run = 1;
    flood_pause = 0;
    fork
      flood_reads();
    join_none
  endtask

  task automatic stop_flood();
    flood_run = 0;
    #2000.0;
  endtask

  // until every bank has dropped hits
  task automatic wait_overflow(real limit_ns);
    real limit = $realtime + limit_ns;
    int  full;
    do begin
      #5000.0;
      full = 0;
      foreach (lost_seen[b]) if (lost_seen[b] > 0) full++;
    end while (full < BANKS && $realtime < limit);
    if (full < BANKS) fail($sformatf("only %0d banks dropped hits", full));
  endtask

  task automatic run_order();
    int shape[$];
    int first = -1;
    int second = -1;
    default_pedestals(60, 120);
    pedestal_level[0][0] = 20;
    pedestal_level[1][0] = 20;
    begin_run(0);

    // a large pulse on channel 0 and a later-triggering but earlier small one on channel 1
    shape_linear(1000, 4, 10, shape);
    add_pulse(0, 100, shape);
    shape_linear(60, 4, 8, shape);
    add_pulse(1, 99, shape);
    write_reg(REG_CHANNEL + 0, 'h8032);
    write_reg(REG_CHANNEL + 1, 'h8032);

    // long and short pulses starting together in one bank and across banks
    for (int group = 0; group < 12; group++) begin
      int start = 130 + 25 * group;
      int banks[3] = '{random.range(0, 7), random.range(0, 7), random.range(0, 7)};
      foreach (banks[b]) begin
        for (int i = 0; i < 4; i++) begin
          int c = 4 * banks[b] + i;
          if (c > 1 && random.range(0, 2) > 0) begin
            shape_linear(random.range(60, 900), random.range(1, 6), random.range(2, 40), shape);
            add_pulse(c, start + random.range(0, 2), shape);
          end
        end
      end
    end
    wait_period(130 + 25 * 12 + 60);
    drain(2000.0, 100000.0);
    foreach (received_log[i]) begin
      if (received_log[i].channel == 0 && period_of_time(received_log[i].coarse) < 130) first = i;
      if (received_log[i].channel == 1 && period_of_time(received_log[i].coarse) < 130) second = i;
    end
    if (first < 0 || second < 0 || second > first) begin
      fail($sformatf("channel 1 hit at %0d and channel 0 hit at %0d in the wrong order", second,
                     first));
    end
    pause_hits();
  endtask

  // core_clk held low from the middle of period `stop` until 60 ns before period `resume`
  // ends, so that the port FIFOs fill and the entries in between are lost
  task automatic hold_core_clock(int stop, int resume);
    while ($realtime < period_end_time(stop - 1) + 100.0) @(posedge adc_clk);
    pin_check = 0;
    core_stop = 1;
    while ($realtime < period_end_time(resume) - 60.0) @(posedge adc_clk);
    core_stop = 0;
    repeat (4) @(posedge up_clk);
    pin_check = 1;
  endtask

  // Channels at 100 with the default configuration. Ports go quiet (empty entries) or lose
  // entries to a full FIFO while a channel has a trigger behind it or a hit open.
  task automatic pause_hits();
    int base;
    int start;
    int stop;
    int resume;
    int shape[$];
    int ramp[$] = '{60, 82, 120, 164, 240, 328, 480};
    int held[4] = '{1, 9, 17, 25};
    for (int c = 0; c < CHANNELS; c++) begin
      pedestal_level[c].delete();
      pedestal_from[c].delete();
      set_pedestal(c, 0, 100);
    end
    begin_run(0);
    base = current_period() + 10;
    shape_fast(400, shape);

    // crossing in the last sample before 20 quiet periods, a younger hit on port 1 meanwhile
    start = base + 10;
    quiet_port(0, start, 20);
    add_pulse(0, start - 1, '{-5});
    add_pulse(0, start + 20, '{300, 200, 100, 50, 20});
    add_pulse(8, start + 2, shape);

    // trigger without a crossing before 20 quiet periods, ramp without one after them
    start += 60;
    quiet_port(0, start, 20);
    add_pulse(0, start - 1, '{41});
    add_pulse(0, start + 20, ramp);
    add_pulse(8, start + 2, shape);

    // crossing at the first sample after 3 quiet periods
    start += 60;
    quiet_port(1, start, 3);
    add_pulse(10, start - 2, '{40, 43});
    add_pulse(10, start + 3, '{62, 62, 62});

    // trigger without a crossing before 300 quiet periods
    start += 40;
    quiet_port(0, start, 300);
    add_pulse(0, start - 1, '{41});
    add_pulse(0, start + 300, ramp);

    // Hits open while every port loses more than 255 periods of entries, and new pulses after
    // them. The samples around both ends of the loss are flat, so the exact entries lost do not
    // matter to the model.
    start += 320;
    stop = start + 4;
    resume = start + 266;
    foreach (held[i]) add_pulse(held[i], start, '{300});
    shape_fast(300, shape);
    foreach (held[i]) add_pulse(held[i], resume + 4, shape);
    lost_from = stop + 3;
    lost_to = resume;
    wait_period(stop - 2);
    hold_core_clock(stop, resume - 1);
    wait_period(resume + 40);
  endtask

  task automatic run_latency();
    int shape[$];
    default_pedestals(60, 120);
    begin_run(0);
    latency_check = 1;
    for (int segment = 0; segment < 30; segment++) begin
      int  base;
      int  pulse;
      int  c;
      real target;
      stop_frames();
      base = adc_edge + 2;
      for (int p = 0; p < PORTS; p++) begin
        int offset = (segment * 7 + p * 5) % 20;
        int first = base;
        while ((first - 3) % 20 != offset) first++;
        start_frames(p, first);
      end
      pulse = current_period() + 4;
      c = random.range(0, 31);
      shape_fast(random.range(200, 700), shape);
      add_pulse(c, pulse, shape);
      if (segment % 3 == 1) begin
        shape_fast(random.range(200, 700), shape);
        add_pulse((c + 8) % CHANNELS, pulse + 1, shape);
      end

      // in every other segment a reply ends around the time the hit becomes eligible
      if (segment % 2 == 0) begin
        target = period_end_time(pulse + 17) - 28 * DL_PERIOD - 400.0 + 25.0 * (segment % 16);
        while ($realtime < target) @(posedge dl_clk);
        expect_reg(REG_ID, 'h7C01);
      end
      wait_period(pulse + 20);
    end
    latency_check = 0;
    $display("latency: %0d isolated hits, %0d right after a CRC, worst %0.1f core cycles",
             latency_count, latency_after_crc, latency_max);
    $display("FIGURE merge_latency_cycles %0.1f", latency_max);
    if (latency_count < 15) fail($sformatf("only %0d isolated hits measured", latency_count));
  endtask

  task automatic run_chip_reset();
    int          shape[$];
    logic [15:0] value;
    real         latency;
    int          queued;
    default_pedestals(80, 300);
    begin_run(0);
    write_reg(REG_CFD, 'h0B);
    for (int c = 0; c < CHANNELS; c++) begin
      random_shape(random.range(0, 3), random.range(100, 500), shape);
      set_train(c, current_period() + 5 + random.range(0, 20), 100000, random.range(24, 40),
                shape);
    end
    wait_period(200);
    expect_reg(REG_ID, 'h7C01);
    wait_period(230);

    // reset in mid-traffic, with every hit older than 50 periods already sent
    foreach (scoreboard.expected[b]) begin
      foreach (scoreboard.expected[b][i]) begin
        if (period_of_time(scoreboard.expected[b][i].hit.coarse) < current_period() - 50) begin
          fail($sformatf("%s never arrived", hit_text(scoreboard.expected[b][i].hit)));
        end
      end
    end

    // new pulses from the first periods of the new time base
    clear_stimulus();
    for (int c = 0; c < CHANNELS; c++) begin
      shape_fast(random.range(100, 500), shape);
      add_pulse(c, 1 + c % 6, shape);
      add_pulse(c, 40 + c, shape);
    end
    dl_reset_fill = 2'b11;
    chip_reset(500.0, 1);
    wait_reply(early_sequence, value);
    expect_reg(REG_CFD, 'h18);
    wait_period(100);

    // reset in the middle of a BIST run, then the same pulses again
    start_bist();
    #20000.0;
    chip_reset(200.0, 1);
    wait_reply(early_sequence, value);
    latency = reply_time_of[early_sequence] - early_last_time;
    expect_reg(REG_BIST_STATUS, 0);
    expect_reg(REG_BIST_FAIL, 0);
    wait_period(100);

    // reset with a reply queued behind a hit word, where a reply that has not started two cycles
    // later than the early packet's reply did on an idle uplink is known to be queued
    clear_stimulus();
    full_scale_trains(1, 100000);
    for (int attempt = 0; attempt < 12 && queued < 2; attempt++) begin
      int  packet_id = new_sequence();
      real last_time;
      wait_periods(24);
      dl_acquire();
      pending_requests.push_back('{command: CMD_READ, address: REG_ID, data: 0, id: packet_id});
      dl_push(packet_bits(CMD_READ, REG_ID, 0), 28, 4, last_time);
      dl_lock = 0;
      #(latency + 2 * core_period);
      if (reply_word_of.exists(packet_id) || reply_on_uplink()) begin
        wait_reply(packet_id, value);
      end else begin
        queued++;
        chip_reset(100.0, 1);
        wait_reply(early_sequence, value);
        expect_reg(REG_ID, 'h7C01);
      end
    end
    $display("%0d resets met a queued reply", queued);
    if (queued == 0) fail("no reset met a queued reply");
    for (int c = 0; c < CHANNELS; c++) train_stop[c] = current_period();
    wait_periods(30);

    // short resets with a slow core clock, each cutting a write after a different symbol
    clear_stimulus();
    set_core_period(20.0);
    for (int cut = 4; cut < 20; cut++) begin
      real last_time;
      dl_acquire();
      dl_push(packet_bits(CMD_WRITE, REG_CHANNEL + cut, 'h0123), 28, 4, last_time, 28 - cut);
      chip_reset(20.0, 1);
      wait_reply(early_sequence, value);
      expect_reg(REG_CHANNEL + cut, 'h8028);
    end
    set_core_period(nominal_period);
    expect_reg(REG_ID, 'h7C01);
  endtask

  task automatic run_adc_reset();
    int          shape[$];
    int          accepted;
    int          again;
    real         limit;
    default_pedestals(40, 150);
    begin_run(0);
    write_reg(REG_CFD, 'h08);
    full_scale_trains(current_period() + 4, 100000);
    wait_period(250);

    // set in mid-traffic, stored hits must all come out
    control_set(1, 0);
    read_count(REG_COUNTERS, accepted);
    limit = $realtime + 300000.0;
    while (scoreboard.pending() > 0 && $realtime < limit) #1000.0;
    if (scoreboard.pending() > 0) fail($sformatf("%0d stored hits held back in ADC reset",
                                                 scoreboard.pending()));
    read_count(REG_COUNTERS, again);
    if (again != accepted) fail($sformatf("port 0 accepted %0d samples in ADC reset",
                                          again - accepted));

    // release with port 3 silent, pulses from the second frame on
    for (int c = 0; c < CHANNELS; c++) train_stop[c] = 0;
    port_silent[3] = 1;
    control_clear(0, 0);
    for (int c = 0; c < 24; c++) begin
      shape_fast(random.range(100, 600), shape);
      add_pulse(c, restart_period + 1 + c % 3, shape);
      add_pulse(c, restart_period + 30 + c, shape);
    end
    wait_period(restart_period + 100);

    port_silent[3] = 0;
    lagging_port();
    hold_with_lanes_apart();
  endtask

  // each port's frames end at its own edge of the period, offset 0 being the last edge
  task automatic skew_frames(int offsets[PORTS]);
    int base;
    stop_frames();
    base = adc_edge + 2;
    for (int p = 0; p < PORTS; p++) begin
      int first = base;
      while ((first - 3) % 20 != offsets[p]) first++;
      start_frames(p, first);
    end
  endtask

  int coarse_offset = 3;

  // Port 0 passes its entries 19 ADC cycles after the other ports. Pulses of one time on all
  // four ports must still leave in channel order, because no head may go before port 0 has
  // finished the entry that closes it.
  task automatic lagging_port();
    int shape[$];
    int base;
    skew_frames('{0, 1, 1, 1});
    base = current_period() + 12;
    shape_fast(300, shape);
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PORTS; p++) add_pulse(8 * p + i, base + 24 * i, shape);
    end
    wait_period(base + 24 * 4 + 20);
    foreach (received_log[i]) begin
      int offset = period_of_time(received_log[i].coarse) - base;
      if (received_log[i].channel == 0 && offset >= -3 && offset <= 6) coarse_offset = offset;
    end
  endtask

  // Port 0 runs 19 ADC cycles ahead of the others, and the ADC domain hold is set after lane 0
  // has stored port 0's hits of a period but before lane 1 has taken that period's entries.
  // Those hits may be lost with the lane, but any that were stored must leave during the hold,
  // since no lane takes part then. Four holds cover the window in steps of 4 ADC cycles.
  task automatic hold_with_lanes_apart();
    int shape[$];
    shape_fast(300, shape);
    for (int attempt = 0; attempt < 4; attempt++) begin
      int  pulse;
      int  close;
      real act;
      skew_frames('{1, 0, 0, 0});
      pulse = current_period() + 10;
      close = pulse + coarse_offset + 16;
      for (int c = 0; c < 8; c++) add_pulse(c, pulse, shape);

      // the hold acts 5 to 7 core cycles after the last symbol of its packet
      act = period_end_time(close - 1) + (12 + 4 * attempt) * ADC_PERIOD;
      while ($realtime < act - 45.0 - 29 * DL_PERIOD) @(posedge dl_clk);
      hits_optional = 1;
      control_set(1, 0);
      drain(1500.0, 20000.0);
      if (scoreboard.pending() > 0) begin
        fail($sformatf("%0d stored hits held back in ADC reset", scoreboard.pending()));
      end

      // whatever is still expected was lost with the lanes, and must not follow the release
      foreach (scoreboard.expected[b]) scoreboard.expected[b].delete();
      control_clear(0, 0);
    end
    wait_periods(30);
  endtask

  localparam int STRESS_PERIODS = 2400;
  localparam int SPIKE_PERIODS = 300;

  task automatic run_overrun();
    int          shape[$];
    int          start;
    int          first_edge;
    int          accepted_before[PORTS];
    int          accepted_after[PORTS];
    int          dropped_before[PORTS];
    int          dropped_after[PORTS];
    int          period_before[PORTS];
    int          period_after[PORTS];
    real         slow_from;
    real         slow_to;
    int          frames;
    int          taken;
    logic [15:0] lost;
    default_pedestals(40, 150);
    begin_run(0);
    write_reg(REG_CFD, 'h08);

    // square waves with core_clk at 55 ns keep every bank full while the merge takes its heads,
    // and the lanes see few of the frames, so these hits are checked for order only until the
    // banks are empty
    // The period is kept off 50 ns, where a period is exactly 4 cycles and the heads of banks 3
    // and 5 never left in a cycle with a write from their lane. A full bank must keep every hit
    // when both fall in one cycle.
    hits_unknown = 1;
    start = current_period() + 2;
    for (int c = 0; c < CHANNELS; c++) begin
      shape = '{4{1023 - pedestal_level[c][0]}};
      set_train(c, start + random.range(0, 7), start + STRESS_PERIODS, 8, shape);
    end
    set_core_period(55.0);
    wait_period(start + STRESS_PERIODS);
    set_core_period(nominal_period);
    stop_frames();
    drain(5000.0, 400000.0);
    for (int b = 0; b < BANKS; b++) begin
      read_reg(REG_LOST + b, lost);
      $display("bank %0d dropped %0d hits", b, lost);
      if (lost == 0) fail($sformatf("bank %0d never filled", b));
    end
    control_set(2, 1);
    hits_unknown = 0;
    clear_stimulus();
    control_clear(0, 1);

    // frames back on the period grid, which the counter snapshots assume
    stop_frames();
    first_edge = adc_edge + 2;
    while ((first_edge - 3) % 20 != 0) first_edge++;
    for (int p = 0; p < PORTS; p++) start_frames(p, first_edge);

    // isolated spikes through a FIFO overrun with core_clk at 60 ns, where the entries taken are
    // at most 6 periods apart, so the sample after a spike is flat and the hits of a bank keep
    // their order
    for (int p = 0; p < PORTS; p++) begin
      snapshot(p, 8, accepted_before[p], dropped_before[p], period_before[p]);
    end
    start = current_period() + 4;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int period = start + 8 * (c % 4); period < start + SPIKE_PERIODS - 40; period += 32) begin
        add_pulse(c, period, '{random.range(150, 1000 - pedestal_level[c][0])});
      end
    end

    // A spike leaves its channel as it found it, so the model takes every frame and a spike hit
    // may or may not arrive. The crossing after a spike is timed by the next sample taken, which
    // the model cannot know, so its coarse time may be up to 5 periods later.
    hits_optional = 1;
    hit_slack = 5;
    wait_period(start - 2);
    set_core_period(60.0);
    slow_from = $realtime;
    wait_period(start + SPIKE_PERIODS);
    set_core_period(nominal_period);
    slow_to = $realtime;
    wait_periods(24);
    hits_optional = 0;
    hit_slack = 0;
    for (int p = 0; p < PORTS; p++) begin
      snapshot(p, 8, accepted_after[p], dropped_after[p], period_after[p]);
    end

    // every frame accepted or dropped
    for (int p = 0; p < PORTS; p++) begin
      int accepted = accepted_after[p] - accepted_before[p];
      int dropped = dropped_after[p] - dropped_before[p];
      frames = period_after[p] - period_before[p];
      $display("port %0d: %0d samples accepted and %0d dropped in %0d frames", p, accepted,
               dropped, frames);
      if (accepted + dropped != 8 * frames) begin
        fail($sformatf("port %0d accepted %0d and dropped %0d samples in %0d frames", p, accepted,
                       dropped, frames));
      end
    end

    // at one sample per cycle a lane takes at most one entry in 8 cycles, and two FIFOs hold 8
    frames = $rtoi((slow_to - slow_from) / FRAME_NS) - 1;
    taken = $rtoi((slow_to - slow_from) / 60.0) / 8 + 1 + 8;
    for (int lane = 0; lane < 2; lane++) begin
      int dropped = dropped_after[2*lane] - dropped_before[2*lane] + dropped_after[2*lane+1]
                  - dropped_before[2*lane+1];
      if (dropped < 8 * (2 * frames - taken)) begin
        fail($sformatf("ports of lane %0d dropped %0d samples, at least %0d expected", lane,
                       dropped, 8 * (2 * frames - taken)));
      end
    end

    // Entries taken far apart: with core_clk at 300 ns each port has an entry taken about every
    // 24 periods, so more than 15 frames are lost between two entries, and each is counted.
    for (int p = 0; p < PORTS; p++) begin
      snapshot(p, 8, accepted_before[p], dropped_before[p], period_before[p]);
    end
    hits_optional = 1;
    set_core_period(300.0);
    slow_from = $realtime;
    wait_periods(120);
    set_core_period(nominal_period);
    slow_to = $realtime;
    wait_periods(24);
    hits_optional = 0;
    for (int p = 0; p < PORTS; p++) begin
      snapshot(p, 8, accepted_after[p], dropped_after[p], period_after[p]);
    end
    frames = $rtoi((slow_to - slow_from) / FRAME_NS) - 1;
    taken = $rtoi((slow_to - slow_from) / 300.0) / 8 + 1 + 8;
    for (int p = 0; p < PORTS; p++) begin
      int accepted = accepted_after[p] - accepted_before[p];
      int dropped = dropped_after[p] - dropped_before[p];
      $display("port %0d at 300 ns: %0d samples accepted and %0d dropped in %0d frames", p,
               accepted, dropped, period_after[p] - period_before[p]);
      if (accepted + dropped != 8 * (period_after[p] - period_before[p])) begin
        fail($sformatf("port %0d accepted %0d and dropped %0d samples in %0d frames at 300 ns", p,
                       accepted, dropped, period_after[p] - period_before[p]));
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      int dropped = dropped_after[2*lane] - dropped_before[2*lane] + dropped_after[2*lane+1]
                  - dropped_before[2*lane+1];
      if (dropped < 8 * (2 * frames - taken)) begin
        fail($sformatf("ports of lane %0d dropped %0d samples at 300 ns, at least %0d expected",
                       lane, dropped, 8 * (2 * frames - taken)));
      end
    end

    // pulses after the overrun
    clear_stimulus();
    for (int c = 0; c < CHANNELS; c++) begin
      random_shape(random.range(0, 3), random.range(80, 500), shape);
      add_pulse(c, current_period() + 10 + random.range(0, 30), shape);
    end
    wait_periods(70);
    drain(2000.0, 100000.0);
    lost_accounting(0);
  endtask

  // the chains of the netlist hold up to about 3,000 flops and the RTL has none, so the first
  // SCAN_MATCH bits sent may reappear at scan_out, inverted or not, after any delay up to
  // SCAN_DELAY
  localparam int SCAN_DELAY = 4000;
  localparam int SCAN_MATCH = 128;

  task automatic run_scan();
    bit          sent[4][$];
    bit          seen[4][$];
    int          found[4] = '{default: -1};
    int          chains_found = 0;
    int          chains_direct = 0;
    logic [15:0] value;
    default_pedestals(40, 150);
    begin_run(0);
    expect_reg(REG_ID, 'h7C01);
    stop_frames();

    // outputs low outside test mode, whatever the chain inputs do
    repeat (64) begin
      @(negedge core_clk);
      scan_in = 4'(random.next());
      #(core_period / 2.0 - 1.0);
      if (scan_out !== 4'b0000) fail($sformatf("scan_out 0x%0x with test_mode low", scan_out));
    end

    // shift a random sequence at 25 MHz until every chain has passed it on
    pin_check = 0;
    @(negedge core_clk);
    test_mode = 1;
    scan_en = 1;
    core_period = 40.0;
    for (int cycle = 0; cycle < SCAN_DELAY + SCAN_MATCH && chains_found < 4; cycle++) begin
      @(negedge core_clk);
      scan_in = 4'(random.next());
      for (int chain = 0; chain < 4; chain++) sent[chain].push_back(scan_in[chain]);
      #(core_period / 2.0 - 1.0);
      for (int chain = 0; chain < 4; chain++) seen[chain].push_back(scan_out[chain]);
      if (cycle >= SCAN_MATCH - 1) begin
        int delay = cycle - SCAN_MATCH + 1;
        for (int chain = 0; chain < 4; chain++) begin
          bit same = found[chain] < 0;
          bit inverse = found[chain] < 0;
          for (int i = 0; i < SCAN_MATCH && (same || inverse); i++) begin
            if (seen[chain][delay+i] != sent[chain][i]) same = 0;
            if (seen[chain][delay+i] == sent[chain][i]) inverse = 0;
          end
          if (same || inverse) begin
            found[chain] = delay;
            chains_found++;
          end
        end
      end
    end

    foreach (found[chain]) if (found[chain] == 0) chains_direct++;

    // leave test mode in reset, since the shift left every flop with chain data
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    #(core_period);
    test_mode_packet();
    if (chains_direct == 4) begin
      check_gated_clocks();
    end else begin
      $display("scan chains carry the test, scan_en pulse on the clock gates skipped");
    end
    link_in_test = 0;
    dl_manual = 0;
    @(negedge core_clk);
    rst_n = 0;
    #(core_period);
    test_mode = 0;
    core_period = nominal_period;
    chip_reset(100.0, 1);
    wait_reply(early_sequence, value);
    expect_reg(REG_CFD, 'h18);

    for (int chain = 0; chain < 4; chain++) begin
      if (found[chain] < 0) fail($sformatf("scan_out[%0d] does not follow scan_in[%0d]", chain, chain));
      else $display("scan chain %0d: output follows input after %0d cycles", chain, found[chain]);
    end
  endtask

  // In test mode the downlink runs on core_clk and leaves reset with rst_n, so a start code from
  // the second core_clk edge after rst_n rises is the first symbol accepted. The 11 driven during
  // reset and sampled at the first edge must not count as a symbol, or it would spoil the start
  // code.
  task automatic test_mode_packet();
    logic [15:0] value;
    dl_manual = 1;
    dl_data = 2'b11;
    core_period = nominal_period;
    repeat (8) @(posedge core_clk);
    link_in_test = 1;
    @(negedge core_clk);
    rst_n = 1;
    reset_rise_time = $realtime;
    @(negedge core_clk);
    test_packet(CMD_READ, REG_ID, 0, value);
    if (value !== 16'h7C01) begin
      fail($sformatf("ID reads 0x%04x in test mode", value));
    end
  endtask

  // one symbol per core cycle from a falling edge, returns at a falling edge
  task automatic test_packet(int command, int address, int data, output logic [15:0] value);
    logic [55:0] bits = packet_bits(command, address, data);
    int          packet_id = new_sequence();
    pending_requests.push_back('{command: command, address: address, data: data, id: packet_id});
    for (int i = 0; i < 28; i++) begin
      dl_data = bits[55-2*i-:2];
      @(negedge core_clk);
    end
    dl_data = 2'b00;
    wait_reply(packet_id, value);
    @(negedge core_clk);
  endtask

  // Without chains scan_en reaches only the test enables of the clock gates, so a pulse of it
  // must load every configuration register from request_data, the data of the last write.
  localparam int SCAN_CFD = 'h13;
  localparam int SCAN_FREEZE = 'h6C;

  task automatic check_gated_clocks();
    logic [15:0] value;
    int          idle_from;
    int          expected = SCAN_FREEZE & 'h3F;
    test_packet(CMD_WRITE, REG_CFD, SCAN_CFD, value);
    test_packet(CMD_WRITE, REG_FREEZE, SCAN_FREEZE, value);

    // uplink idle after the reply's CRC
    idle_from = idle_bits;
    while (idle_bits < idle_from + 4) @(negedge core_clk);

    // Hold scan_en over exactly two rising edges. The downlink payload shifts in idle symbols
    // from the first edge on, and a third edge would pass the shifted data on to CFD.
    scan_en = 1;
    repeat (2) @(negedge core_clk);
    scan_en = 0;
    registers.write(REG_CFD, SCAN_FREEZE);

    test_packet(CMD_READ, REG_CFD, 0, value);
    if (value !== 16'(expected)) begin
      fail($sformatf("CFD reads 0x%04x after a scan_en pulse, expected 0x%04x", value, expected));
    end
  endtask

  task automatic run_core_reset();
    int          shape[$];
    int          accepted[PORTS];
    int          dropped[PORTS];
    int          again;
    logic [15:0] lost;
    default_pedestals(30, 60);
    begin_run(0);
    write_reg(REG_CFD, 'h08);
    full_scale_trains(current_period() + 4, 100000);
    wait_period(250);

    // set in mid-traffic with hits stored
    control_set(2, 1);
    for (int b = 0; b < BANKS; b++) begin
      read_reg(REG_LOST + b, lost);
      if (lost != 0) fail($sformatf("LOST_%0d is %0d in core datapath reset", b, lost));
    end
    for (int p = 0; p < PORTS; p++) begin
      read_count(REG_COUNTERS + 4 * p, accepted[p]);
      read_count(REG_COUNTERS + 4 * p + 2, dropped[p]);
    end
    #5000.0;
    for (int p = 0; p < PORTS; p++) begin
      read_count(REG_COUNTERS + 4 * p, again);
      if (again != accepted[p]) fail($sformatf("port %0d accepted samples in reset", p));
      read_count(REG_COUNTERS + 4 * p + 2, again);
      if (again != dropped[p]) fail($sformatf("port %0d dropped samples in reset", p));
    end
    expect_reg(REG_ID, 'h7C01);

    // release, then light traffic
    for (int c = 0; c < CHANNELS; c++) train_stop[c] = 0;
    control_clear(0, 1);
    for (int c = 0; c < CHANNELS; c++) begin
      shape_fast(random.range(100, 600), shape);
      add_pulse(c, restart_period + 1 + c % 3, shape);
      add_pulse(c, restart_period + 30 + c, shape);
    end
    wait_period(restart_period + 100);
    drain(2000.0, 100000.0);
    lost_accounting(0);
  endtask


  initial begin
    int limit_us;
    last_entry = '{default: -1};
    #1.0;
    limit_us = test_name inside {"workload", "overrun"} ? 1600 : 800;
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog at %0d us", limit_us);
        $error("watchdog");
        $finish;
      end
    join_none
    case (test_name)
      "workload":   run_workload();
      "single":     run_single();
      "pedestal":   run_pedestal();
      "config":     run_config();
      "bist":       run_bist();
      "order":      run_order();
      "latency":    run_latency();
      "chip_reset": run_chip_reset();
      "adc_reset":  run_adc_reset();
      "core_reset": run_core_reset();
      "scan":       run_scan();
      "overrun":    run_overrun();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase
    finish_run();
  end

endmodule
