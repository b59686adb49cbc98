`timescale 1ns/1ps

module power_window;

  troon_tb bench ();

  localparam real SETTLE_NS = 1000.0;

  string window;
  string dump_file;
  real   length_ns = 10000.0;
  real   start_ns;
  int    full_banks;

  initial begin
    if (!$value$plusargs("window=%s", window) || !(window inside {"bist", "workload", "idle"})) begin
      $display("power window FAIL  +window must be bist, workload or idle");
      $fatal(1);
    end
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $display("power window FAIL  no +dump file given");
      $fatal(1);
    end
    void'($value$plusargs("length_ns=%f", length_ns));

    // start of the window
    case (window)
      "bist": begin
        @(posedge bench.model_core_hold);
      end
      "workload": begin
        do begin
          @(posedge bench.core_clk);
          full_banks = 0;
          foreach (bench.lost_seen[bank]) full_banks += bench.lost_seen[bank] > 0;
        end while (!(bench.saturation_check && full_banks == bench.BANKS));
      end
      "idle": begin
        @(negedge bench.saturation_check);
        @(posedge bench.model_core_hold);
      end
    endcase
    #(SETTLE_NS);

    start_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    #(length_ns);
    $dumpflush;

    // the bench must not have seen an error before the window closed
    if (bench.errors > 0) begin
      $display("power window FAIL  the bench reported %0d errors", bench.errors);
      $fatal(1);
    end
    $display("power window %s  from %0.3f us to %0.3f us", window, start_ns / 1000.0, $realtime / 1000.0);
    $finish;
  end

endmodule
