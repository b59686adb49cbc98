module troon_reply_queue (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_word,
  input  logic        pop,
  output logic        valid,
  output logic [63:0] word
);

  import troon_pkg::*;

  // only status, command, address and data vary, so bits 57:24 are stored
  localparam int ENTRY_BITS = 34;

  logic [3:0][ENTRY_BITS-1:0] entry;
  logic [1:0]                 write_pointer;
  logic [1:0]                 read_pointer;
  logic [2:0]                 count;
  logic                       accept;
  logic                       remove;

  assign accept = push & (count != 3'd4);
  assign remove = pop & valid;
  assign valid = count != 3'd0;

  // entries
  for (genvar i = 0; i < 4; i++) begin : gen_entry
    logic                  entry_clk;
    logic                  entry_load;
    logic [ENTRY_BITS-1:0] content;

    assign entry_load = accept & (write_pointer == i);

    troon_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        content <= '0;
      end else begin
        content <= push_word[57:24];
      end
    end

    assign entry[i] = content;
  end

  // pointers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, accept};
      read_pointer <= read_pointer + {1'b0, remove};
      count <= count + {2'd0, accept} - {2'd0, remove};
    end
  end

  assign word = {TAG_REPLY, entry[read_pointer], 24'd0};

  // stated bounds
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(push && count == 3'd4)) else $error("reply queue overflow");
      assert (!(pop && !valid)) else $error("pop of an empty reply queue");
      assert (!push || (push_word[63:58] == TAG_REPLY && push_word[23:0] == 24'd0)) else $error("reply word outside its format");
    end
  end

endmodule
