// dpd_est testbench package

package dpd_est_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_FLOOR = 8'h08;
  localparam logic [7:0] ADDR_CMD = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_WINDOWS = 8'h14;
  localparam logic [7:0] ADDR_DROPS = 8'h18;
  localparam logic [7:0] ADDR_ERRPOW = 8'h1C;
  localparam logic [7:0] ADDR_TAP_SEL = 8'h20;
  localparam logic [7:0] ADDR_TAP_I = 8'h24;
  localparam logic [7:0] ADDR_TAP_Q = 8'h28;
  localparam logic [7:0] ADDR_LAST = 8'h28;

  localparam logic [23:0] ID_PREFIX = 24'h445044;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0004;
  localparam logic [31:0] FLOOR_DEFAULT = 32'h0000_0400;
  localparam logic [31:0] CTRL_MASK = 32'h0000_000F;
  localparam logic [31:0] FLOOR_MASK = 32'h000F_FFFF;
  localparam logic [31:0] TAP_SEL_MASK = 32'h0000_001F;

  // Commands and status bits
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_STOP = 32'h2;
  localparam logic [31:0] CMD_TAP_INIT = 32'h4;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_STOPPED = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_BUSY = 32'h8;

  // Transfer outcomes
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  // Sizes
  localparam int PAIRS = 1024;
  localparam int TAPS = 24;
  localparam int MAX_WINDOWS = 4;
  localparam int PAIR_WORDS = MAX_WINDOWS * PAIRS;
  localparam int TAP_WORDS = MAX_WINDOWS * TAPS;
  localparam logic [47:0] IDENTITY_TAP0 = 48'h000000_100000;

  // Loaded case
  // Bit 32, or bit 48 for taps, marks an entry that the file did not fill.
  int case_windows = 0;
  logic [31:0] case_mu_shift = 0;
  logic [31:0] case_floor = 0;
  logic [31:0] case_flags = 0;
  logic [32:0] config_mem [0:4];
  logic [32:0] fwd_mem [0:PAIR_WORDS];
  logic [32:0] fb_mem [0:PAIR_WORDS];
  logic [48:0] taps_mem [0:TAP_WORDS];
  logic [32:0] errpow_mem [0:MAX_WINDOWS];
  logic [48:0] wtaps_mem [0:TAP_WORDS];

  // Run state shared by the bench modules
  longint unsigned core_cycle = 0;
  int error_count = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic void report_error(string text);
    error_count++;
    $display("FAIL: [%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // Draw from a xorshift generator so that every simulator sees the same sequence
  function automatic int unsigned random_word();
    int unsigned x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    if (random_state == 0)
      random_state = 1;
    void'(random_word());
  endfunction

  function automatic logic [31:0] sign_extend24(logic [23:0] value);
    return {{8{value[23]}}, value};
  endfunction

  function automatic bit is_core_register(logic [7:0] addr);
    return addr == ADDR_WINDOWS || addr == ADDR_DROPS || addr == ADDR_ERRPOW || addr == ADDR_TAP_I;
  endfunction

  function automatic int slot_cycles(int lanes);
    return 24 / lanes + 16;
  endfunction

  function automatic int window_bound(int lanes);
    return PAIRS * slot_cycles(lanes) + 328;
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic string case_path(string dir, string name, string file);
    return {dir, "/", name, "/", file};
  endfunction

  function automatic bit load_case(string dir, string name);
    string files [6];
    int words;
    bit ok;
    ok = 1;
    files = '{"config.hex", "fwd.hex", "fb.hex", "taps.hex", "errpow.hex", "wtaps.hex"};
    foreach (files[i]) begin
      if (!file_exists(case_path(dir, name, files[i]))) begin
        report_error($sformatf("case %s: file %s is missing", name, case_path(dir, name, files[i])));
        ok = 0;
      end
    end
    if (!ok)
      return 0;

    // Mark every entry as empty
    foreach (config_mem[i])
      config_mem[i] = {1'b1, 32'h0};
    foreach (fwd_mem[i]) begin
      fwd_mem[i] = {1'b1, 32'h0};
      fb_mem[i] = {1'b1, 32'h0};
    end
    foreach (taps_mem[i]) begin
      taps_mem[i] = {1'b1, 48'h0};
      wtaps_mem[i] = {1'b1, 48'h0};
    end
    foreach (errpow_mem[i])
      errpow_mem[i] = {1'b1, 32'h0};

    $readmemh(case_path(dir, name, "config.hex"), config_mem);
    $readmemh(case_path(dir, name, "fwd.hex"), fwd_mem);
    $readmemh(case_path(dir, name, "fb.hex"), fb_mem);
    $readmemh(case_path(dir, name, "taps.hex"), taps_mem);
    $readmemh(case_path(dir, name, "errpow.hex"), errpow_mem);
    $readmemh(case_path(dir, name, "wtaps.hex"), wtaps_mem);

    // Check the header
    for (int i = 0; i < 4; i++) begin
      if (config_mem[i][32] !== 1'b0) begin
        report_error($sformatf("case %s: config.hex has fewer than 4 words", name));
        return 0;
      end
    end
    if (config_mem[4][32] !== 1'b1) begin
      report_error($sformatf("case %s: config.hex has more than 4 words", name));
      return 0;
    end
    case_windows = int'(config_mem[0][31:0]);
    case_mu_shift = config_mem[1][31:0];
    case_floor = config_mem[2][31:0];
    case_flags = config_mem[3][31:0];
    if (case_windows < 1 || case_windows > MAX_WINDOWS) begin
      report_error($sformatf("case %s: %0d windows, the bench takes 1 to %0d", name, case_windows,
                             MAX_WINDOWS));
      return 0;
    end
    if (case_mu_shift > 15 || case_floor > FLOOR_MASK || case_flags > 1) begin
      report_error($sformatf("case %s: configuration out of range (MU_SHIFT %0d, FLOOR 0x%0h, flags 0x%0h)",
                             name, case_mu_shift, case_floor, case_flags));
      return 0;
    end

    // Check every file length against the window count
    words = case_windows * PAIRS;
    for (int i = 0; i <= words; i++) begin
      if (fwd_mem[i][32] !== (i == words) || fb_mem[i][32] !== (i == words)) begin
        report_error($sformatf("case %s: fwd.hex and fb.hex must hold exactly %0d words", name, words));
        return 0;
      end
    end
    words = case_windows * TAPS;
    for (int i = 0; i <= words; i++) begin
      if (taps_mem[i][48] !== (i == words) || wtaps_mem[i][48] !== (i == words)) begin
        report_error($sformatf("case %s: taps.hex and wtaps.hex must hold exactly %0d words", name, words));
        return 0;
      end
    end
    for (int i = 0; i <= case_windows; i++) begin
      if (errpow_mem[i][32] !== (i == case_windows)) begin
        report_error($sformatf("case %s: errpow.hex must hold exactly %0d words", name, case_windows));
        return 0;
      end
    end
    note($sformatf("case %s: %0d windows, MU_SHIFT %0d, FLOOR 0x%0h, flags 0x%0h", name, case_windows,
                   case_mu_shift, case_floor, case_flags));
    return 1;
  endfunction

  function automatic logic [47:0] expected_beat(int window, int beat);
    return taps_mem[window * TAPS + beat][47:0];
  endfunction

  function automatic logic [47:0] expected_wtap(int window, int tap);
    return wtaps_mem[window * TAPS + tap][47:0];
  endfunction

  function automatic logic [31:0] expected_errpow(int window);
    return errpow_mem[window][31:0];
  endfunction

  function automatic logic [31:0] case_fwd(int index);
    return fwd_mem[index][31:0];
  endfunction

  function automatic logic [31:0] case_fb(int index);
    return fb_mem[index][31:0];
  endfunction

  // Tap trajectory of one window
  // Step 0 holds the taps at the window start, steps 1 to 1016 the taps after each update
  // slot and step 1017 the taps after the update-only pass.
  localparam int PRIMING = 7;
  localparam int TRAJECTORY_STEPS = PAIRS - PRIMING + 1;
  localparam int TRAJECTORY_MAX_TAPS = 8;
  localparam int TRAJECTORY_WORDS = 2 + TRAJECTORY_MAX_TAPS + TRAJECTORY_MAX_TAPS * TRAJECTORY_STEPS;

  int trajectory_window = -1;
  int trajectory_taps = 0;
  int trajectory_tap [TRAJECTORY_MAX_TAPS];
  logic [48:0] trajectory_mem [0:TRAJECTORY_WORDS];

  function automatic logic [47:0] trajectory_word(int track, int step);
    return trajectory_mem[2 + trajectory_taps + step * trajectory_taps + track][47:0];
  endfunction

  // Load trajectory.hex of the loaded case and check it against the case's own taps
  function automatic bit load_trajectory(string dir, string name);
    string path;
    int words;
    logic [47:0] first;
    logic [47:0] want;
    path = case_path(dir, name, "trajectory.hex");
    if (!file_exists(path)) begin
      report_error($sformatf("case %s: file %s is missing", name, path));
      return 0;
    end
    foreach (trajectory_mem[i])
      trajectory_mem[i] = {1'b1, 48'h0};
    $readmemh(path, trajectory_mem);

    // Check the header
    if (trajectory_mem[0][48] !== 1'b0 || trajectory_mem[1][48] !== 1'b0) begin
      report_error($sformatf("case %s: trajectory.hex has no header", name));
      return 0;
    end
    trajectory_window = int'(trajectory_mem[0][47:0]);
    trajectory_taps = int'(trajectory_mem[1][47:0]);
    if (trajectory_window < 0 || trajectory_window >= case_windows || trajectory_taps < 1
        || trajectory_taps > TRAJECTORY_MAX_TAPS) begin
      report_error($sformatf("case %s: trajectory.hex names window %0d and %0d taps", name,
                             trajectory_window, trajectory_taps));
      return 0;
    end
    for (int t = 0; t < trajectory_taps; t++) begin
      trajectory_tap[t] = int'(trajectory_mem[2 + t][47:0]);
      if (trajectory_mem[2 + t][48] !== 1'b0 || trajectory_tap[t] < 0 || trajectory_tap[t] >= TAPS) begin
        report_error($sformatf("case %s: trajectory.hex has a bad tap index in line %0d", name, 3 + t));
        return 0;
      end
    end

    // Check the length
    words = 2 + trajectory_taps + trajectory_taps * TRAJECTORY_STEPS;
    for (int i = 0; i <= words; i++) begin
      if (trajectory_mem[i][48] !== (i == words)) begin
        report_error($sformatf("case %s: trajectory.hex must hold exactly %0d words", name, words));
        return 0;
      end
    end

    // Check both ends against the taps before and after the window
    for (int t = 0; t < trajectory_taps; t++) begin
      if (trajectory_window > 0)
        first = expected_wtap(trajectory_window - 1, trajectory_tap[t]);
      else
        first = trajectory_tap[t] == 0 ? IDENTITY_TAP0 : 48'h0;
      want = expected_wtap(trajectory_window, trajectory_tap[t]);
      if (trajectory_word(t, 0) !== first || trajectory_word(t, TRAJECTORY_STEPS - 1) !== want) begin
        report_error($sformatf("case %s: trajectory of tap %0d runs from 0x%h to 0x%h, want 0x%h to 0x%h",
                               name, trajectory_tap[t], trajectory_word(t, 0),
                               trajectory_word(t, TRAJECTORY_STEPS - 1), first, want));
        return 0;
      end
    end
    note($sformatf("case %s: trajectory of %0d taps through window %0d", name, trajectory_taps,
                   trajectory_window));
    return 1;
  endfunction
endpackage
