module troon_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2,
  parameter bit WRITE_HOLD_SYNC = 1'b1
) (
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_ready,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;
  localparam logic [POINTER_BITS-1:0] FULL_FLIP = POINTER_BITS'(3 << (POINTER_BITS - 2));

  logic write_rst_n;
  logic read_rst_n;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    push;

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    pop;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0]            entry_write;
  logic [DEPTH-1:0]            entry_clk;

  // Each side is held while the other side is in reset, so the FIFO empties as a whole.
  // A write side whose reset is asserted with the read side's every time can leave
  // the second synchronizer out, which opens it two write edges earlier.
  if (WRITE_HOLD_SYNC) begin : gen_write_hold
    troon_reset_sync u_write_reset (
      .clk      (wr_clk),
      .rst_n    (rd_rst_n),
      .hold_n   (wr_rst_n),
      .test_mode(test_mode),
      .rst_n_out(write_rst_n)
    );
  end else begin : gen_write_direct
    assign write_rst_n = wr_rst_n;
  end

  troon_reset_sync u_read_reset (
    .clk      (rd_clk),
    .rst_n    (wr_rst_n),
    .hold_n   (rd_rst_n),
    .test_mode(test_mode),
    .rst_n_out(read_rst_n)
  );

  // write side
  assign push = wr_en & wr_ready & ~wr_full;
  assign write_binary_next = write_binary + POINTER_BITS'(push);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_read_sync
    troon_sync u_sync (
      .clk  (wr_clk),
      .rst_n(write_rst_n),
      .d    (read_gray[i]),
      .q    (read_gray_synced[i])
    );
  end

  always_ff @(posedge wr_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      wr_ready <= 1'b0;
      write_binary <= '0;
      write_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_ready <= 1'b1;
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      wr_full <= write_gray_next == (read_gray_synced ^ FULL_FLIP);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    assign entry_write[e] = push & (write_binary[DEPTH_LOG2-1:0] == e);

    troon_clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (entry_write[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[e] or negedge write_rst_n) begin
      if (!write_rst_n) begin
        stored <= '0;
      end else begin
        stored <= wr_data;
      end
    end

    assign storage[e] = stored;
  end

  // read side
  assign pop = rd_en & rd_ready & ~rd_empty;
  assign read_binary_next = read_binary + POINTER_BITS'(pop);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_write_sync
    troon_sync u_sync (
      .clk  (rd_clk),
      .rst_n(read_rst_n),
      .d    (write_gray[i]),
      .q    (write_gray_synced[i])
    );
  end

  always_ff @(posedge rd_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      rd_ready <= 1'b0;
      read_binary <= '0;
      read_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_ready <= 1'b1;
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      rd_empty <= read_gray_next == write_gray_synced;
    end
  end

  assign rd_data = storage[read_binary[DEPTH_LOG2-1:0]];

endmodule
