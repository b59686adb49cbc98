package troon_model_pkg;

  localparam int CHANNELS = 32;
  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int TIME_MASK = (1 << 23) - 1;
  localparam int WINDOW = 16;
  localparam int BANK_DEPTH = 257;
  localparam int LOOK_AHEAD = 7;

  // register map
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_BASELINE = 'h02;
  localparam int REG_CFD = 'h03;
  localparam int REG_FREEZE = 'h04;
  localparam int REG_BIST_CONTROL = 'h05;
  localparam int REG_BIST_STATUS = 'h06;
  localparam int REG_BIST_FAIL = 'h07;
  localparam int REG_CRC_ERRORS = 'h08;
  localparam int REG_TIMEOUTS = 'h09;
  localparam int REG_LOST = 'h10;
  localparam int REG_COUNTERS = 'h20;
  localparam int REG_CHANNEL = 'h40;

  localparam int CMD_WRITE = 'h01;
  localparam int CMD_READ = 'h02;

  localparam int STATUS_WRITE = 0;
  localparam int STATUS_READ = 1;
  localparam int STATUS_ERROR = 2;

  localparam int TAG_REPLY = 'h20;

  function automatic int time_add(int value, int offset);
    return (value + offset) & TIME_MASK;
  endfunction

  // a is older than b
  function automatic bit time_older(int a, int b);
    return ((a - b) & TIME_MASK) >= (1 << 22);
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      if (next[15] ^ data[i]) begin
        next = {next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [63:0] word);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      next = crc16_byte(next, word[8*i+:8]);
    end
    return next;
  endfunction

  // packet of 28 symbols
  function automatic logic [55:0] packet_bits(int command, int address, int data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    crc = crc16_byte(crc, command[7:0]);
    crc = crc16_byte(crc, address[7:0]);
    crc = crc16_byte(crc, data[15:8]);
    crc = crc16_byte(crc, data[7:0]);
    return {8'hA5, command[7:0], address[7:0], data[15:0], crc};
  endfunction

  function automatic logic [63:0] reply_word(int status, int command, int address, int data);
    return {6'(TAG_REPLY), status[1:0], command[7:0], address[7:0], data[15:0], 24'h0};
  endfunction

  typedef struct {
    bit enable;
    int threshold;
    int shift;
    int fraction;
    int delay;
    int freeze_limit;
  } channel_config_t;

  typedef struct {
    int channel;
    int coarse;
    int fine;
    int amplitude;
    int charge;
    bit fallback;
    bit pileup;
    bit loss;
  } hit_t;

  function automatic logic [63:0] hit_word(hit_t hit);
    return {1'b0, 5'(hit.channel), 23'(hit.coarse), 6'(hit.fine), 10'(hit.amplitude),
            16'(hit.charge), hit.fallback, hit.pileup, hit.loss};
  endfunction

  function automatic hit_t hit_from_word(logic [63:0] word);
    hit_t hit;
    hit.channel = int'(word[62:58]);
    hit.coarse = int'(word[57:35]);
    hit.fine = int'(word[34:29]);
    hit.amplitude = int'(word[28:19]);
    hit.charge = int'(word[18:3]);
    hit.fallback = word[2];
    hit.pileup = word[1];
    hit.loss = word[0];
    return hit;
  endfunction

  function automatic string hit_text(hit_t hit);
    return $sformatf("ch %0d t %0d.%0d amp %0d q %0d flags %b%b%b", hit.channel, hit.coarse,
                     hit.fine, hit.amplitude, hit.charge, hit.fallback, hit.pileup, hit.loss);
  endfunction

  // time a is at or after time b
  function automatic bit time_reached(int a, int b);
    return !time_older(a, b);
  endfunction

  class channel_model;
    int number;

    bit loaded;
    int baseline;
    int freeze_count;
    int history[4];
    int cfd_previous;
    int sample_time[2];
    bit cross_valid[2];
    int cross_fine[2];

    bit open;
    bit timed;
    int trigger_time;
    hit_t hit;

    function new(int number);
      this.number = number;
      unload();
    endfunction

    function void unload();
      loaded = 0;
      open = 0;
    endfunction

    function void take_fallback();
      hit.coarse = time_add(trigger_time, -1);
      hit.fine = 0;
      hit.fallback = 1;
      timed = 1;
    endfunction

    function bit close_due(int entry_time);
      return open && timed && time_reached(entry_time, time_add(hit.coarse, WINDOW));
    endfunction

    // one entry, returning 1 with a closed hit
    function bit step(int entry_time, bit present, int sample, channel_config_t cfg,
                      output hit_t closed);
      int bi;
      int a;
      int delta;
      int next;
      bit above;
      int cfd;
      bit crossing;
      int fine;
      bit trigger;
      bit result;

      result = 0;
      closed = '{default: 0};

      // An entry past the look-ahead, after entries were lost, gives the fallback before its
      // sample, so that the hit can close in the same slot.
      if (open && !timed && time_older(time_add(trigger_time, LOOK_AHEAD), entry_time)) begin
        take_fallback();
      end

      if (close_due(entry_time)) begin
        closed = hit;
        open = 0;
        result = 1;
      end

      if (!present) begin
        if (open && !timed && time_reached(entry_time, time_add(trigger_time, LOOK_AHEAD))) begin
          take_fallback();
        end
        return result;
      end

      if (!cfg.enable) begin
        unload();
        return result;
      end

      // load
      if (!loaded) begin
        baseline = sample << 8;
        freeze_count = 0;
        history = '{default: 0};
        cfd_previous = 0;
        cross_valid = '{default: 0};
        sample_time = '{default: 0};
        loaded = 1;
        return result;
      end

      // baseline
      bi = baseline >> 8;
      a = sample - bi;
      above = a > cfg.threshold;
      delta = (sample << 8) - baseline;
      next = baseline + (delta >>> cfg.shift);
      if (above && freeze_count < cfg.freeze_limit) begin
        freeze_count++;
      end else if (above) begin
        baseline = next;
      end else begin
        baseline = next;
        freeze_count = 0;
      end

      // constant fraction
      cfd = 16 * history[cfg.delay-1] - cfg.fraction * a;
      crossing = cfd_previous <= 0 && cfd > 0;
      fine = crossing ? (64 * (-cfd_previous)) / (cfd - cfd_previous) : 0;
      trigger = a > cfg.threshold && history[0] <= cfg.threshold;

      if (open) begin
        if (a > hit.amplitude) begin
          hit.amplitude = a;
        end
        if (a > 0) begin
          hit.charge = hit.charge + a > 65535 ? 65535 : hit.charge + a;
        end
        if (trigger) begin
          hit.pileup = 1;
        end
        if (!timed && crossing
            && !time_older(time_add(trigger_time, LOOK_AHEAD), entry_time)) begin
          hit.coarse = time_add(entry_time, -1);
          hit.fine = fine;
          timed = 1;
        end else if (!timed && time_reached(entry_time, time_add(trigger_time, LOOK_AHEAD))) begin
          take_fallback();
        end
      end else if (trigger) begin
        open = 1;
        trigger_time = entry_time;
        hit = '{default: 0};
        hit.channel = number;
        hit.amplitude = a;
        hit.charge = a;
        timed = 1;

        // crossings before a pause never time the hit
        if (crossing) begin
          hit.coarse = time_add(entry_time, -1);
          hit.fine = fine;
        end else if (cross_valid[0] && sample_time[0] == time_add(entry_time, -1)) begin
          hit.coarse = time_add(sample_time[0], -1);
          hit.fine = cross_fine[0];
        end else if (cross_valid[1] && sample_time[1] == time_add(entry_time, -2)) begin
          hit.coarse = time_add(sample_time[1], -1);
          hit.fine = cross_fine[1];
        end else begin
          timed = 0;
        end
      end

      // shift
      for (int i = 3; i > 0; i--) begin
        history[i] = history[i-1];
      end
      history[0] = a;
      cfd_previous = cfd;
      cross_valid[1] = cross_valid[0];
      cross_fine[1] = cross_fine[0];
      sample_time[1] = sample_time[0];
      cross_valid[0] = crossing;
      cross_fine[0] = fine;
      sample_time[0] = entry_time;
      return result;
    endfunction
  endclass

  // configuration registers with their reset values
  class register_model;
    int control;
    int baseline_shift;
    int cfd;
    int freeze;
    int channel[CHANNELS];

    function new();
      reset();
    endfunction

    function void reset();
      control = 0;
      baseline_shift = 4;
      cfd = 'h18;
      freeze = 32;
      foreach (channel[c]) channel[c] = 'h8028;
    endfunction

    function channel_config_t channel_config(int c);
      channel_config_t cfg;
      cfg.enable = channel[c][15];
      cfg.threshold = channel[c] & 'h3FF;
      cfg.shift = baseline_shift;
      cfg.fraction = cfd & 'hF;
      cfg.delay = ((cfd >> 4) & 3) + 1;
      cfg.freeze_limit = freeze;
      return cfg;
    endfunction

    function bit writable(int address);
      return address inside {REG_CONTROL, REG_BASELINE, REG_CFD, REG_FREEZE, REG_BIST_CONTROL}
          || (address >= REG_CHANNEL && address < REG_CHANNEL + CHANNELS);
    endfunction

    function bit readable(int address);
      return address <= REG_TIMEOUTS
          || (address >= REG_LOST && address < REG_LOST + BANKS)
          || (address >= REG_COUNTERS && address < REG_COUNTERS + 4 * PORTS)
          || (address >= REG_CHANNEL && address < REG_CHANNEL + CHANNELS);
    endfunction

    // registers whose value the bench knows exactly
    function bit fixed(int address);
      return address inside {REG_ID, REG_CONTROL, REG_BASELINE, REG_CFD, REG_FREEZE,
                             REG_BIST_CONTROL}
          || (address >= REG_CHANNEL && address < REG_CHANNEL + CHANNELS);
    endfunction

    function int read(int address);
      if (address == REG_ID) return 'h7C01;
      if (address == REG_CONTROL) return control;
      if (address == REG_BASELINE) return baseline_shift;
      if (address == REG_CFD) return cfd;
      if (address == REG_FREEZE) return freeze;
      if (address >= REG_CHANNEL && address < REG_CHANNEL + CHANNELS) begin
        return channel[address-REG_CHANNEL];
      end
      return 0;
    endfunction

    function void write(int address, int data);
      if (address == REG_CONTROL) control = data & 'h3;
      if (address == REG_BASELINE) baseline_shift = data & 'hF;
      if (address == REG_CFD) cfd = data & 'h3F;
      if (address == REG_FREEZE) freeze = data & 'hFF;
      if (address >= REG_CHANNEL && address < REG_CHANNEL + CHANNELS) begin
        channel[address-REG_CHANNEL] = data & 'h83FF;
      end
    endfunction
  endclass

  // the 32 channels of the four lanes
  class lane_model;
    channel_model channels[CHANNELS];

    function new();
      foreach (channels[c]) channels[c] = new(c);
    endfunction

    function void reset_port(int port);
      for (int c = 8 * port; c < 8 * port + 8; c++) begin
        channels[c].unload();
      end
    endfunction

    function void reset_all();
      foreach (channels[c]) channels[c].unload();
    endfunction

    // one entry of one port, hits in channel order
    function void entry(int port, int entry_time, bit present, int samples[8],
                        register_model registers, ref hit_t hits[$]);
      hit_t closed;
      for (int i = 0; i < 8; i++) begin
        int c = 8 * port + i;
        if (channels[c].step(entry_time, present, samples[i], registers.channel_config(c),
                             closed)) begin
          hits.push_back(closed);
        end
      end
    endfunction
  endclass

  typedef struct {
    hit_t hit;
    bit optional;
    int epoch;
    int slack;
  } expected_hit_t;

  // received hits against the model's hits of each bank
  class bank_scoreboard;
    expected_hit_t expected[BANKS][$];
    int dropped[BANKS];
    int received[BANKS];
    int stored[BANKS];
    int epoch;
    bit have_last;
    hit_t last;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (expected[b]) expected[b].delete();
      dropped = '{default: 0};
      received = '{default: 0};
      stored = '{default: 0};
      have_last = 0;
      epoch = 0;
    endfunction

    function void add(hit_t hit, bit optional, int slack = 0);
      int bank = hit.channel / 4;
      expected[bank].push_back('{hit: hit, optional: optional, epoch: epoch, slack: slack});
      if (!optional) stored[bank]++;
    endfunction

    // stored hits become optional and the loss accounting restarts
    function void discard();
      foreach (expected[b]) begin
        foreach (expected[b][i]) expected[b][i].optional = 1;
      end
      dropped = '{default: 0};
      received = '{default: 0};
      stored = '{default: 0};
      epoch++;
    endfunction

    function int pending();
      int total = 0;
      foreach (expected[b]) begin
        foreach (expected[b][i]) if (!expected[b][i].optional) total++;
      end
      return total;
    endfunction

    // b's coarse time may follow a's by up to slack periods
    function bit same(hit_t a, hit_t b, int slack = 0);
      return a.channel == b.channel && time_add(b.coarse, -a.coarse) <= slack && a.fine == b.fine
          && a.amplitude == b.amplitude && a.charge == b.charge && a.fallback == b.fallback
          && a.pileup == b.pileup;
    endfunction

    // returns an error text, empty when the hit is accepted
    function string receive(hit_t hit);
      int bank = hit.channel / 4;
      int found = -1;
      int skipped = 0;

      if (have_last && (time_older(hit.coarse, last.coarse)
          || (hit.coarse == last.coarse && hit.channel <= last.channel))) begin
        return $sformatf("order: %s after %s", hit_text(hit), hit_text(last));
      end
      have_last = 1;
      last = hit;

      foreach (expected[bank][i]) begin
        if (same(expected[bank][i].hit, hit, expected[bank][i].slack)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        string nearest = "none";
        int    distance = 1 << 23;
        foreach (expected[bank][i]) begin
          int gap = time_add(expected[bank][i].hit.coarse, -hit.coarse);
          if (gap >= 1 << 22) gap = (1 << 23) - gap;
          if (expected[bank][i].hit.channel == hit.channel && gap < distance) begin
            distance = gap;
            nearest = hit_text(expected[bank][i].hit);
          end
        end
        return $sformatf("unexpected hit %s, nearest in the model %s", hit_text(hit), nearest);
      end

      for (int i = 0; i < found; i++) begin
        if (!expected[bank][i].optional) skipped++;
      end
      if (!expected[bank][found].optional) received[bank]++;
      for (int i = 0; i <= found; i++) begin
        void'(expected[bank].pop_front());
      end
      dropped[bank] += skipped;

      if (hit.loss != (skipped > 0)) begin
        return $sformatf("loss flag %0d after %0d missing hits: %s", hit.loss, skipped,
                         hit_text(hit));
      end
      return "";
    endfunction

    // hits of an earlier epoch can no longer be sent once the reset has acted
    function void purge();
      foreach (expected[b]) begin
        while (expected[b].size() > 0 && expected[b][0].epoch != epoch) begin
          void'(expected[b].pop_front());
        end
      end
    endfunction
  endclass

  // xorshift generator, so that stimulus does not depend on the simulator's seed
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

endpackage
