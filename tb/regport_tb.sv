// ============================================================
// regport_tb.sv  Register port handshake across short core resets
// ============================================================

`timescale 1ns/1ps

module regport_tb;
  import cdec_pkg::*;

  localparam real CLK_HALF       = 6.41;
  localparam real REG_HALF       = 12.5;
  localparam real CLK_PERIOD     = 2.0 * CLK_HALF;
  localparam real CROSSING_DELAY = 12.0;
  localparam real ACK_TIMEOUT    = 3000.0;

  localparam logic [31:0] IDENTIFIER    = 32'h4344_4543;
  localparam logic [31:0] CONFIGURATION = {8'd0, 8'(WARMUP_WORDS), 8'(SEGMENT_WORDS), 8'(STATES_PER_CYCLE)};

  // ==========================================================
  // Clocks, resets and the unit
  // ==========================================================
  logic clk           = 1'b0;
  logic reg_clk       = 1'b0;
  logic raw_rst_n     = 1'b0;
  logic raw_reg_rst_n = 1'b0;
  bit   clocks_on;
  real  reg_phase;
  real  request_delay;
  real  acknowledge_delay;
  event clocks_start;

  initial forever begin
    @(clocks_start);
    while (clocks_on) begin
      #CLK_HALF clk = 1'b1;
      #CLK_HALF clk = 1'b0;
    end
  end

  initial forever begin
    @(clocks_start);
    #(reg_phase);
    while (clocks_on) begin
      #REG_HALF reg_clk = 1'b1;
      #REG_HALF reg_clk = 1'b0;
    end
  end

  logic        core_reset_n;
  logic        register_reset_n;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] ctx_enable;
  logic [15:0] ctx_carrier;
  logic [15:0] ctx_ir_enable;
  logic [3:0]  ir_holding;

  cdec_reset_sync u_core_reset_sync (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .scan_mode (1'b0),
    .rst_n     (core_reset_n)
  );

  cdec_reset_sync u_register_reset_sync (
    .clk       (reg_clk),
    .raw_rst_n (raw_reg_rst_n),
    .scan_mode (1'b0),
    .rst_n     (register_reset_n)
  );

  cdec_regport dut (
    .reg_clk          (reg_clk),
    .reg_rst_n        (register_reset_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (1'b0),
    .ctx_enable       (ctx_enable),
    .ctx_carrier      (ctx_carrier),
    .ctx_ir_enable    (ctx_ir_enable),
    .ir_holding       (ir_holding),
    .ir_set           (1'b0),
    .ir_set_slot      (2'd0),
    .ir_result        (1'b0),
    .ir_result_slot   (2'd0),
    .ir_result_pass   (1'b0),
    .count_block      (1'b0),
    .count_crc_fail   (1'b0),
    .count_radio_drop (1'b0),
    .burst_drop0      (1'b0),
    .burst_drop1      (1'b0)
  );

  // ==========================================================
  // Failure log
  // ==========================================================
  int    trials;
  int    failed_trials;
  int    failures;
  bit    trial_failed;
  bit    trial_active;
  string trial_name;

  function automatic void fail(input string message);
    failures++;
    if (!trial_failed)
      failed_trials++;
    trial_failed = 1'b1;
    if (failures <= 40)
      $display("FAIL %s at %0.2f ns: %s", trial_name, $realtime, message);
  endfunction

  // ==========================================================
  // Monitors
  // ==========================================================
  // Accesses of a trial, A (index 0) and B (index 1)
  bit          access_write [2];
  logic [7:0]  access_address [2];
  int          performs [2];
  int          perform_epoch [2];
  realtime     perform_time [2];
  realtime     request_time [2];
  realtime     ack_time [2];
  int          accepted;
  bit          completed [2];
  int          epoch;

  // Coverage and the timeline of the first late acknowledge
  int          trials_repeated;
  int          trials_late_ack;
  bit          repeated;
  bit          late_ack;
  bit          ack_low_after_a;
  realtime     late_ack_time;
  realtime     reset_assert_time;
  realtime     reset_release_time;
  realtime     first_ack_time;
  bit          timeline_shown;

  realtime     access_shortest [2] = '{1.0e9, 1.0e9};
  realtime     access_longest [2];
  realtime     hold_changed;
  realtime     read_changed;

  always @(negedge core_reset_n) begin
    epoch++;
    reset_assert_time = $realtime;
  end

  always @(posedge core_reset_n)
    reset_release_time = $realtime;

  always @(posedge dut.acknowledge)
    if (trial_active && first_ack_time == 0)
      first_ack_time = $realtime;

  always @(dut.hold_write or dut.hold_address or dut.hold_data)
    hold_changed = $realtime;

  always @(dut.read_data)
    read_changed = $realtime;

  // Core side: every access performed once per reset epoch
  always @(posedge clk) begin
    int found;
    if (trial_active && core_reset_n === 1'b1 && dut.perform === 1'b1) begin
      if ($realtime - hold_changed < CROSSING_DELAY)
        fail($sformatf("request fields changed %0.2f ns before the core used them", $realtime - hold_changed));
      found = -1;
      for (int index = 0; index < 2; index++)
        if (index < accepted && dut.hold_write === access_write[index] && dut.hold_address === access_address[index])
          found = index;
      if (found < 0) begin
        fail($sformatf("core performed an access nobody requested (we %b, address 0x%02h)", dut.hold_write, dut.hold_address));
      end else begin
        if (performs[found] > 0 && perform_epoch[found] == epoch)
          fail($sformatf("access %s performed twice without a core reset between", found == 0 ? "A" : "B"));
        if (performs[found] > 0)
          repeated = 1'b1;
        if (completed[found] && found == 0 && accepted > 1)
          fail("access A performed again after access B was accepted");
        performs[found]++;
        perform_epoch[found] = epoch;
        perform_time[found]  = $realtime;
      end
    end
  end

  // Register side: accept, capture and late acknowledges
  always @(posedge reg_clk) begin
    if (trial_active && register_reset_n === 1'b1) begin
      if (dut.accept === 1'b1) begin
        if (accepted >= 2)
          fail("a third request was accepted");
        accepted++;
      end
      if (dut.complete === 1'b1 && accepted > 0) begin
        if ($realtime - read_changed < CROSSING_DELAY)
          fail($sformatf("read data changed %0.2f ns before the register side captured it", $realtime - read_changed));
        if (performs[accepted - 1] == 0)
          fail($sformatf("access %s completed before the core performed it", accepted == 1 ? "A" : "B"));
        completed[accepted - 1] = 1'b1;
      end
      if (completed[0] && accepted == 1) begin
        if (dut.acknowledge_sync === 1'b0)
          ack_low_after_a = 1'b1;
        else if (ack_low_after_a && !late_ack) begin
          late_ack      = 1'b1;
          late_ack_time = $realtime;
        end
      end
    end
  end

  // ==========================================================
  // Register master
  // ==========================================================
  // Style 0 answers each edge of reg_ack 1 ns later, style 1 at the reg_clk
  // edge after it.
  task automatic master_step(input int style);
    if (style == 0)
      #1.0;
    else begin
      @(posedge reg_clk);
      #1.0;
    end
  endtask

  task automatic wait_ack(input logic level, output bit timed_out);
    timed_out = 1'b0;
    fork : ack_wait
      wait (reg_ack === level);
      begin
        #(ACK_TIMEOUT);
        timed_out = 1'b1;
      end
    join_any
    disable ack_wait;
  endtask

  task automatic access(input int index, input int style, input logic [31:0] expected, input bit check_data);
    bit          timed_out;
    logic [31:0] data;

    reg_we                = access_write[index];
    reg_addr              = access_address[index];
    reg_wdata             = 32'hFFFF_FFFF;
    reg_req               = 1'b1;
    request_time[index]   = $realtime;

    wait_ack(1'b1, timed_out);
    if (timed_out) begin
      fail($sformatf("no reg_ack for access %s", index == 0 ? "A" : "B"));
      reg_req = 1'b0;
      return;
    end
    ack_time[index] = $realtime;
    #0.5;
    data = reg_rdata;
    if (performs[index] == 0 || perform_time[index] > ack_time[index])
      fail($sformatf("reg_ack of access %s before the core performed it", index == 0 ? "A" : "B"));
    if (check_data && data !== expected)
      fail($sformatf("access %s read 0x%08h, expected 0x%08h", index == 0 ? "A" : "B", data, expected));

    master_step(style);
    reg_req   = 1'b0;
    reg_we    = 1'b1;
    reg_addr  = 8'h5A;
    reg_wdata = 32'h0000_0007;
    fork : data_watch
      @(reg_rdata) fail("reg_rdata changed while reg_ack was high");
      wait_ack(1'b0, timed_out);
    join_any
    disable data_watch;
    if (timed_out)
      fail("reg_ack stays high after the request fell");
    master_step(style);
  endtask

  // ==========================================================
  // Trial
  // ==========================================================
  // Mode 0 places the raw core reset at offset ns after the trial origin,
  // 60 ns ahead of request A. Mode 1 places it offset ns after the core
  // raises its first acknowledge of A. Mode 2 has no reset and measures the
  // access time. Offsets start at 0.1 ns so that the
  // raw reset never changes on a clk edge, and the internal reset lasts
  // exactly three cycles.
  task automatic core_reset_pulse();
    raw_rst_n = 1'b0;
    #(3.0 * CLK_PERIOD);
    raw_rst_n = 1'b1;
  endtask

  task automatic trial(input real phase, input int mode, input real offset, input int style, input int variant);
    realtime origin;

    trial_name   = $sformatf("[delays %0.1f/%0.1f phase %0.2f mode %0d offset %0.2f style %0d variant %0d]",
                             request_delay, acknowledge_delay, phase, mode, offset, style, variant);
    trial_failed = 1'b0;
    trials++;

    // Restart both clocks with the chosen phase
    clocks_on = 1'b0;
    #60.0;
    raw_rst_n     = 1'b0;
    raw_reg_rst_n = 1'b0;
    reg_req       = 1'b0;
    reg_phase     = phase;
    clocks_on     = 1'b1;
    -> clocks_start;
    repeat (6) @(posedge reg_clk);
    #3.1;
    raw_rst_n     = 1'b1;
    raw_reg_rst_n = 1'b1;
    repeat (10) @(posedge reg_clk);
    #1.7;

    // Access A writes BLOCKS or reads CONFIG, access B reads ID
    access_write[0]   = variant == 1;
    access_address[0] = variant == 1 ? 8'h30 : 8'h01;
    access_write[1]   = 1'b0;
    access_address[1] = 8'h00;
    performs          = '{0, 0};
    completed         = '{0, 0};
    accepted          = 0;
    repeated          = 1'b0;
    late_ack          = 1'b0;
    ack_low_after_a   = 1'b0;
    epoch             = 0;
    first_ack_time    = 0;
    trial_active      = 1'b1;
    origin            = $realtime;

    fork
      begin
        if (mode == 0) begin
          #(offset);
          core_reset_pulse();
        end else if (mode == 1) begin
          @(posedge dut.acknowledge);
          #(offset);
          core_reset_pulse();
        end
      end
      begin
        #60.0;
        access(0, style, CONFIGURATION, variant == 0);
        access(1, style, IDENTIFIER, 1'b1);
      end
    join

    // Quiet tail, nothing may move
    repeat (12) @(posedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack high after both accesses");
    if (accepted != 2)
      fail($sformatf("%0d requests accepted instead of 2", accepted));
    trial_active = 1'b0;

    if (mode == 2) begin
      for (int index = 0; index < 2; index++) begin
        if (ack_time[index] - request_time[index] < access_shortest[index])
          access_shortest[index] = ack_time[index] - request_time[index];
        if (ack_time[index] - request_time[index] > access_longest[index])
          access_longest[index] = ack_time[index] - request_time[index];
      end
    end

    if (epoch > 0 && (reset_release_time - reset_assert_time < 3.0 * CLK_PERIOD - 0.01
                      || reset_release_time - reset_assert_time > 3.0 * CLK_PERIOD + 0.01))
      fail($sformatf("bench error, core reset lasted %0.2f ns", reset_release_time - reset_assert_time));

    if (repeated)
      trials_repeated++;
    if (late_ack)
      trials_late_ack++;

    // One timeline of the case
    if (late_ack && !timeline_shown) begin
      timeline_shown = 1'b1;
      $display("CASE %s", trial_name);
      $display("CASE   request A raised           %8.2f ns", request_time[0] - origin);
      $display("CASE   core acknowledge of A      %8.2f ns", first_ack_time - origin);
      $display("CASE   core internal reset        %8.2f to %0.2f ns", reset_assert_time - origin, reset_release_time - origin);
      $display("CASE   reg_ack of A               %8.2f ns", ack_time[0] - origin);
      $display("CASE   A performed again          %8.2f ns", perform_time[0] - origin);
      $display("CASE   late synchronized ack      %8.2f ns", late_ack_time - origin);
      $display("CASE   request B raised           %8.2f ns", request_time[1] - origin);
      $display("CASE   B performed                %8.2f ns", perform_time[1] - origin);
      $display("CASE   reg_ack of B               %8.2f ns", ack_time[1] - origin);
    end
  endtask

  // ==========================================================
  // Sweep
  // ==========================================================
  initial begin
    int   variant_first;
    int   variant_last;
    int   delays_first;
    int   delays_last;
    real  phase_step;
    real  offset_step;

    variant_first = 0;
    variant_last  = 1;
    if ($value$plusargs("variant=%d", variant_first))
      variant_last = variant_first;
    phase_step = 0.5;
    void'($value$plusargs("phase_step=%f", phase_step));
    offset_step = 0.5;
    void'($value$plusargs("offset_step=%f", offset_step));

    // Crossing delays of request and acknowledge, none or the 12 ns bound
    delays_first = 0;
    delays_last  = 3;
    if ($value$plusargs("delays=%d", delays_first))
      delays_last = delays_first;
    for (int delays = delays_first; delays <= delays_last; delays++) begin
      request_delay     = delays[0] ? 11.9 : 0.0;
      acknowledge_delay = delays[1] ? 11.9 : 0.0;
      for (int variant = variant_first; variant <= variant_last; variant++)
        for (int style = 0; style < 2; style++)
          for (real phase = 0.0; phase < 2.0 * REG_HALF; phase += phase_step) begin
            for (real offset = 0.1; offset < 4.0 * CLK_PERIOD; offset += offset_step)
              trial(phase, 1, offset, style, variant);
            for (real offset = 0.1; offset < 480.0; offset += 4.0 * offset_step)
              trial(phase, 0, offset, style, variant);
            trial(phase, 2, 0.0, style, variant);
          end
    end

    $display("SUMMARY trials %0d, failed %0d, failures %0d", trials, failed_trials, failures);
    $display("SUMMARY request to reg_ack without reset: A %0.1f to %0.1f ns, B after A %0.1f to %0.1f ns",
             access_shortest[0], access_longest[0], access_shortest[1], access_longest[1]);
    $display("SUMMARY access A repeated after a core reset in %0d trials", trials_repeated);
    $display("SUMMARY late acknowledge after reg_ack of A in %0d trials", trials_late_ack);
    if (trials_late_ack == 0)
      $display("FAIL the sweep never produced a late acknowledge, so the case was not exercised");
    if (failures == 0 && trials_late_ack > 0)
      $display("PASS");
    $finish;
  end

endmodule
