module troon_lane_sequencer #(
  parameter int CHANNELS = 8,
  parameter int PORTS = 1
) (
  input  logic                                 core_clk,
  input  logic                                 dp_rst_n,
  input  logic [PORTS-1:0]                     entry_valid,
  input  logic [PORTS-1:0]                     entry_frame,
  input  logic [PORTS-1:0][22:0]               entry_time,
  input  logic [PORTS-1:0][CHANNELS/PORTS*10-1:0] entry_samples,
  input  logic [PORTS-1:0]                     port_in_reset,
  output logic [PORTS-1:0]                     entry_take,
  output logic                                 active,
  output logic                                 slot_valid,
  output logic [$clog2(CHANNELS)-1:0]          slot_channel,
  output logic                                 slot_port,
  output logic                                 slot_last,
  output logic                                 slot_frame,
  output logic [22:0]                          slot_time,
  output logic [9:0]                           slot_sample
);

  localparam int SLOTS = CHANNELS / PORTS;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [2:0] count;
  logic       port;
  logic [CHANNELS/PORTS*10-1:0] port_samples;
  logic       turn;
  logic       candidate;
  logic       start;
  logic       abort;
  logic [$clog2(CHANNELS)-1:0] channel;

  // a lane of two ports alternates while both have entries waiting
  always_comb begin
    candidate = 1'b0;
    if (PORTS == 2) begin
      candidate = (entry_valid[turn] & ~port_in_reset[turn]) ? turn : ~turn;
    end
  end

  if (PORTS == 2) begin : gen_two_ports
    assign channel = {port, count[SLOT_BITS-1:0]};
  end else begin : gen_one_port
    assign channel = count[SLOT_BITS-1:0];
  end

  assign start = ~active & entry_valid[candidate] & ~port_in_reset[candidate];
  assign abort = active & port_in_reset[port];

  // entry control
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      active <= 1'b0;
      count <= 3'd0;
      port <= 1'b0;
      turn <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        count <= 3'd0;
        port <= candidate;
        turn <= (PORTS == 2) ? ~candidate : 1'b0;
      end else if (abort) begin
        active <= 1'b0;
        count <= 3'd0;
      end else if (active) begin
        count <= count + 3'd1;
        if (count == 3'd7) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Every entry occupies eight cycles even when a lane serves four channels of a port,
  // so a channel comes round no sooner than nine cycles later, which the divider needs.
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      entry_take <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        entry_take[p] <= active & ~abort & (count == 3'd6) & (int'(port) == p);
      end
    end
  end

  // slot into the baseline stage
  assign port_samples = entry_samples[port];

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_valid <= 1'b0;
      slot_channel <= '0;
      slot_port <= 1'b0;
      slot_last <= 1'b0;
      slot_frame <= 1'b0;
      slot_time <= '0;
      slot_sample <= '0;
    end else begin
      slot_valid <= active & ~abort & (int'(count) < SLOTS);
      slot_channel <= channel;
      slot_port <= port;
      slot_last <= int'(count) == SLOTS - 1;
      slot_frame <= entry_frame[port];
      slot_time <= entry_time[port];
      slot_sample <= port_samples[count[SLOT_BITS-1:0]*10 +: 10];
    end
  end

endmodule
