// ----------------------------------------------------------------------
// chroma_sampler_tb.sv  self-checking testbench of the chroma sampler
// ----------------------------------------------------------------------

module chroma_sampler_tb;

  timeunit 1ns;
  timeprecision 100fs;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  // The design file's bench define SAMPLER_LEVEL names the top module of
  // the level, and the bench does not build without it.
`define SAMPLER_LEVEL_TEXT(level) `"level`"

  localparam string       LEVEL        = `SAMPLER_LEVEL_TEXT(`SAMPLER_LEVEL);
  localparam int          LANES        = LEVEL == "chroma_sampler"       ? 4 :
                                         LEVEL == "chroma_sampler_2lane" ? 2 : 0;
  localparam int          ROW_PAIRS    = LANES / 2;
  localparam int          REQUEST_BITS = 96 * ROW_PAIRS;
  localparam int          RESULT_BITS  = 32 * LANES;
  localparam int          LATENCY      = 12;
  localparam int          RING         = 64;
  localparam int          MAX_LINES    = 4096;
  localparam int          REFILL_GAP   = 9;
  localparam int          CORE_RESET   = 17;
  localparam int          FILL_RESET   = 16;
  localparam int          READY_FALL   = 4;
  localparam int          READY_RISE   = 16;
  localparam int          MAX_ERRORS   = 20;
  localparam real         FILL_PERIOD  = 1.25;
  localparam real         FILL_PHASE   = 0.3135;
  localparam real         FILL_SETTLE  = 0.3;
  localparam real         WATCHDOG_NS  = 60000.0;
  localparam int          PROBE_PHASE  = 17;
  localparam logic [31:0] PROBE_TAPS   = {8'd12, 8'd20, 8'd20, 8'd12};
  localparam logic [31:0] UNIT_TAPS    = {8'd0, 8'd0, 8'd64, 8'd0};

  localparam int BLOCK_UNKNOWN   = 0;
  localparam int BLOCK_KNOWN     = 1;
  localparam int BLOCK_LOCKED    = 2;
  localparam int BLOCK_AMBIGUOUS = 3;

  localparam int LINE_QUEUED    = 0;
  localparam int LINE_SENDING   = 1;
  localparam int LINE_COMPLETE  = 2;
  localparam int LINE_WRITTEN   = 3;
  localparam int LINE_DROPPED   = 4;
  localparam int LINE_AMBIGUOUS = 5;
  localparam int LINE_RESOLVED  = 6;

  localparam int BACKGROUND_IDLE     = 0;
  localparam int BACKGROUND_STARTUP  = 1;
  localparam int BACKGROUND_RANDOM   = 2;
  localparam int BACKGROUND_STREAM   = 3;
  localparam int BACKGROUND_WORKLOAD = 4;

  localparam int FILL_NONE     = 0;
  localparam int FILL_ALONE    = 1;
  localparam int FILL_FLOOD    = 2;
  localparam int FILL_WORKLOAD = 3;

  localparam int SEQUENCE_STARTUP   = 0;
  localparam int SEQUENCE_HOLD      = 1;
  localparam int SEQUENCE_LATE_FALL = 2;

  localparam logic [1:0] MAKE_GIVEN  = 2'd0;
  localparam logic [1:0] MAKE_RANDOM = 2'd1;
  localparam logic [1:0] MAKE_BLOCK  = 2'd2;

  // lane enables, lumas and horizontal phases of one request
  typedef logic [LANES-1:0]    lanes_t;
  typedef logic [10*LANES-1:0] lumas_t;
  typedef logic [6*LANES-1:0]  phases_t;

  // row pair 0 at four lanes, lane 0 at two
  localparam lanes_t FIRST_HALF = lanes_t'((1 << (LANES / 2)) - 1);

  // A queued request slot; random pixels and block reads are built when
  // the slot is issued, from the model state of that moment.
  typedef struct packed {
    logic                    valid;
    logic [REQUEST_BITS-1:0] data;
    logic [1:0]              make;
    logic [7:0]              block;
    logic [2:0]              offset;
    logic                    constant;
    logic                    flag_check;
    lanes_t                  flags;
    logic                    after_reset;
  } item_t;

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic                    clk_core   = 1'b0;
  logic                    clk_fill   = 1'b0;
  logic                    rst_core_n = 1'b0;
  logic                    rst_fill_n = 1'b0;
  logic                    req_valid  = 1'b0;
  logic [REQUEST_BITS-1:0] req_data   = '0;
  logic                    fill_valid = 1'b1;
  logic [10:0]             fill_addr  = '0;
  logic [127:0]            fill_data  = '0;
  logic                    fill_ready;
  logic                    res_valid;
  logic [RESULT_BITS-1:0]  res_data;
  logic                    scan_en    = 1'b0;
  logic [15:0]             scan_in    = '0;
  logic [15:0]             scan_out;

  `SAMPLER_LEVEL dut (
    .clk_core   (clk_core),
    .clk_fill   (clk_fill),
    .rst_core_n (rst_core_n),
    .rst_fill_n (rst_fill_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .fill_valid (fill_valid),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  real core_period = 0.952;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.952;
    if (!core_period_on_grid()) begin
      fail($sformatf("core period %0.4f ns has a half period that is not a whole picosecond", core_period));
      finish_run();
    end
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Core edges fall on whole multiples of 10 time steps and fill edges on
  // odd multiples of 5, so the two clocks never share an edge.
  initial begin
    #(FILL_PHASE);
    forever begin
      clk_fill = 1'b1;
      #(FILL_PERIOD / 2.0);
      clk_fill = 1'b0;
      #(FILL_PERIOD / 2.0);
    end
  end

  // Fill edges fall on odd multiples of 5 time steps, so the core half
  // period must be a whole number of picoseconds to keep the edges apart.
  function automatic bit core_period_on_grid();
    real    half  = core_period * 500.0;
    longint whole = longint'(half);
    return half - real'(whole) < 1.0e-6 && real'(whole) - half < 1.0e-6;
  endfunction

  // $realtime is copied to a variable first: used inside an expression the
  // simulator rounds it to whole nanoseconds.
  function automatic real now_ns();
    real now = $realtime;
    return now;
  endfunction

  function automatic bit on_clock_edge();
    longint now       = longint'(now_ns() * 10000.0);
    longint core_half = longint'(core_period * 5000.0);
    longint fill_time = now - longint'(FILL_PHASE * 10000.0);
    return (now % core_half == 0) || (fill_time >= 0 && fill_time % 6250 == 0);
  endfunction

  // ----------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------

  string test_name;
  int    seed            = 1;
  int    errors          = 0;
  int    core_edge       = 0;
  int    fill_edge       = 0;
  int    results         = 0;
  int    pixels_returned = 0;
  int    probes_checked  = 0;
  int    pixel_requests  = 0;
  int    store_bubbles   = 0;
  int    lines_written   = 0;
  int    lines_dropped   = 0;
  int    lines_resolved  = 0;
  int    resets_applied  = 0;
  int    latency_min     = 1000;
  int    latency_max     = -1;
  int    clipped_pixels  = 0;
  int    clipped_model   = 0;
  int    masked_lanes    = 0;
  int    hidden_flags    = 0;
  bit    finished        = 1'b0;

  // Loop counts held in variables: the simulator unrolls loops of a
  // constant count, which made the bench take minutes to build.
  int    search_limit    = 64;
  int    short_trials    = 3;
  int    long_trials     = 6;

  // lines
  int           line_count = 0;
  int           line_block  [MAX_LINES];
  int           line_other  [MAX_LINES];
  logic [10:0]  line_addr   [MAX_LINES][8];
  logic [127:0] line_data   [MAX_LINES][8];
  logic [127:0] line_word   [MAX_LINES][8];
  bit           line_ready  [MAX_LINES];
  int           line_beats  [MAX_LINES];
  int           line_state  [MAX_LINES];
  int           line_c1     [MAX_LINES];
  bit           line_doomed [MAX_LINES];
  bit           line_old_ok [MAX_LINES];
  bit           line_new_ok [MAX_LINES];
  int           pending_commit  [$];
  int           completed_queue [$];
  int           recent_blocks   [$];
  int           apply_line       = -1;
  int           last_commit_edge = -1000;
  bit           fill_path_quiet  = 1'b0;

  // expected results
  bit                      expect_valid   [RING];
  bit                      expect_probe   [RING];
  int                      expect_sample  [RING];
  int                      expect_line    [RING];
  logic [RESULT_BITS-1:0]  expect_data    [RING];
  logic [RESULT_BITS-1:0]  expect_other   [RING];
  logic [REQUEST_BITS-1:0] expect_request [RING];
  int                      pending_samples [$];
  logic [RESULT_BITS-1:0]  vector_expect   [$];
  bit                      vector_mode    = 1'b0;
  int                      vector_index   = 0;
  int                      constant_cb    = 0;
  int                      constant_cr    = 0;

  // throughput window
  int  measure_start_edge = -1;
  int  measure_end_edge   = -1;
  real measure_start_time = 0.0;
  real measure_end_time   = 0.0;
  int  measure_pixels     = 0;

  // request stream
  item_t request_queue [$];
  int    background          = BACKGROUND_STARTUP;
  int    bubble_period       = 0;
  int    bubble_permille     = 0;
  int    packet_permille     = 0;
  bit    pixels_only         = 1'b0;
  bit    alternate           = 1'b0;
  bit    wrap_bias           = 1'b0;
  bit    recent_bias         = 1'b0;
  int    row_low             = 0;
  int    row_high            = 63;
  int    stream_block        = -1;
  int    workload_y          = 0;
  int    workload_x          = 0;
  int    workload_requests   = 0;
  int    workload_next_line  = 0;
  int    workload_line_block = 0;

  // fill lines
  int           fill_queue [$];
  logic [10:0]  raw_addr   [$];
  logic [127:0] raw_data   [$];
  int           fill_policy      = FILL_NONE;
  int           alone_percent    = 0;
  int           block_low        = 0;
  int           block_high       = 255;
  int           fill_line        = -1;
  int           fill_beat        = 0;
  bit           fill_showing     = 1'b1;
  bit           fill_startup     = 1'b1;
  bit           fill_hold        = 1'b0;
  bit           fill_abandon     = 1'b0;
  int           fill_gap_percent = 0;
  int           fill_transfers   = 0;
  int           fill_beat_limit  = 8;

  // resets
  bit    core_low          = 1'b1;
  bit    fill_low          = 1'b1;
  int    core_rise_edge    = 0;
  int    core_fall_edge    = 0;
  real   core_fall_time    = 0.0;
  real   fill_fall_time    = 0.0;
  bit    reset_fell        = 1'b0;
  bit    fall_pending      = 1'b0;
  bit    core_fall_pending = 1'b0;
  bit    episode           = 1'b1;
  int    episode_edges     = 0;
  bit    ready_fell        = 1'b0;
  int    edges_since_rise  = 0;
  bit    late_reported     = 1'b0;

  // fill reset sequence
  bit    fill_sequence_busy  = 1'b0;
  int    fill_sequence_kind  = SEQUENCE_HOLD;
  int    fill_sequence_count = 0;
  real   fill_sequence_delay = 0.0;

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s (core edge %0d, %0.3f ns)", message, core_edge, $realtime);
    if (errors == MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary %s: %0d pixel requests, %0d results, %0d pixels, %0d clipped, %0d masked, %0d probes, %0d lines written, %0d dropped, %0d decided, %0d resets, latency %0d to %0d",
             test_name, pixel_requests, results, pixels_returned, clipped_pixels, masked_lanes, probes_checked,
             lines_written, lines_dropped, lines_resolved, resets_applied, latency_min, latency_max);
    // Counted here rather than through fail, which calls this function
    if (errors == 0 && results == 0) begin
      errors++;
      $display("BENCH FAIL no result was checked");
    end
    if (errors == 0 && clipped_pixels != clipped_model) begin
      errors++;
      $display("BENCH FAIL %0d clipped pixels returned, %0d in the model", clipped_pixels, clipped_model);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // ----------------------------------------------------------------------
  // Model state
  // ----------------------------------------------------------------------

  logic [127:0] store_word    [2048];
  bit           block_known   [256];
  int           block_pending [256];
  int           block_unsure  [256];
  logic [31:0]  vtable        [256];
  logic [31:0]  htable        [256];
  logic [1:0]   vset;
  logic [1:0]   hset;
  int           matrix        [3][3];
  int           matrix_offset [3];
  int           luma_offset;
  int           chroma_offset;
  int           clamp_low;
  int           clamp_high;
  logic         clip_mask;
  logic [127:0] stage_word    [8];
  bit           stage_known   = 1'b0;

  int           table_sample  [$];
  int           table_kind    [$];
  int           table_address [$];
  logic [31:0]  table_old     [$];

  function automatic void reset_configuration();
    vset             = 2'd0;
    hset             = 2'd0;
    matrix[0][0]     = 2392;
    matrix[0][1]     = 0;
    matrix[0][2]     = 3448;
    matrix[1][0]     = 2392;
    matrix[1][1]     = -385;
    matrix[1][2]     = -1336;
    matrix[2][0]     = 2392;
    matrix[2][1]     = 4399;
    matrix[2][2]     = 0;
    matrix_offset[0] = 0;
    matrix_offset[1] = 0;
    matrix_offset[2] = 0;
    luma_offset      = 64;
    chroma_offset    = 512;
    clamp_low        = 0;
    clamp_high       = 1023;
    clip_mask        = 1'b0;
  endfunction

  function automatic void initialize_model();
    for (int i = 0; i < 2048; i++)
      store_word[i] = '0;
    for (int b = 0; b < 256; b++) begin
      block_known[b]   = 1'b0;
      block_pending[b] = 0;
      block_unsure[b]  = -1;
      vtable[b]        = '0;
      htable[b]        = '0;
    end
    for (int b = 0; b < 8; b++)
      stage_word[b] = '0;
    for (int s = 0; s < RING; s++)
      clear_expectation(s, -1);
    reset_configuration();
  endfunction

  // ----------------------------------------------------------------------
  // Filters and matrix
  // ----------------------------------------------------------------------

  function automatic int tap(logic [31:0] taps, int j);
    logic signed [7:0] value = taps[8*j +: 8];
    return int'(value);
  endfunction

  function automatic int clamp_10(int value);
    return value < 0 ? 0 : (value > 1023 ? 1023 : value);
  endfunction

  function automatic int block_of(int row, int column);
    return ((row & 63) >> 2) * 16 + ((column & 127) >> 3);
  endfunction

  // The alternate view takes an undecided block from its line.
  function automatic int texel(int component, int row, int column, bit alternate);
    int           word  = ((row & 63) << 5) | ((column & 127) >> 2);
    int           block = block_of(row, column);
    int           bank  = ((row & 3) << 1) | (((column & 127) >> 2) & 1);
    int           t     = column & 3;
    logic [127:0] value = store_word[word];
    if (alternate && block_unsure[block] >= 0)
      value = line_word[block_unsure[block]][bank];
    return component == 0 ? int'(value[32*t+6 +: 10]) : int'(value[32*t+22 +: 10]);
  endfunction

  // Row pair p filters the shared window with its own vertical phase, and
  // lane l takes the vertical result of row pair l/2. The lanes whose flag
  // the mask clears are counted in hidden_flags.
  function automatic logic [RESULT_BITS-1:0] pixel_result(logic [REQUEST_BITS-1:0] request, bit alternate);
    logic [RESULT_BITS-1:0] result = '0;
    int                     row    = int'(request[29:24]);
    int                     column = int'(request[36:30]);
    int                     filtered [ROW_PAIRS][2][4];
    hidden_flags = 0;
    for (int pair = 0; pair < ROW_PAIRS; pair++) begin
      logic [31:0] vertical_taps = vtable[{vset, request[96*pair+37 +: 6]}];
      for (int component = 0; component < 2; component++)
        for (int k = 0; k < 4; k++) begin
          int sum = 0;
          for (int j = 0; j < 4; j++)
            sum += tap(vertical_taps, j) * texel(component, row + j, column + k, alternate);
          filtered[pair][component][k] = clamp_10((sum + 32) >>> 6);
        end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int          base            = 96 * (lane / 2);
      int          side            = lane % 2;
      logic [31:0] horizontal_taps = htable[{hset, request[base+43+6*side +: 6]}];
      int          luma            = int'(request[base+4+10*side +: 10]);
      int          chroma     [2];
      int          difference [3];
      logic [29:0] rgb;
      logic        clipped;
      if (request[base+2+side]) begin
        for (int component = 0; component < 2; component++) begin
          int sum = 0;
          for (int k = 0; k < 4; k++)
            sum += tap(horizontal_taps, k) * filtered[lane/2][component][k];
          chroma[component] = clamp_10((sum + 32) >>> 6);
        end
        difference[0] = luma - luma_offset;
        difference[1] = chroma[0] - chroma_offset;
        difference[2] = chroma[1] - chroma_offset;
        clipped       = 1'b0;
        for (int channel = 0; channel < 3; channel++) begin
          int sum = 0;
          int value;
          for (int i = 0; i < 3; i++)
            sum += matrix[channel][i] * difference[i];
          value = ((sum + 1024) >>> 11) + matrix_offset[channel];
          if (value < clamp_low || value > clamp_high)
            clipped = 1'b1;
          if (value < clamp_low)
            value = clamp_low;
          else if (value > clamp_high)
            value = clamp_high;
          rgb[10*channel +: 10] = value[9:0];
        end
        if (clipped && clip_mask)
          hidden_flags++;
        result[32*lane +: 32] = {clipped && !clip_mask, 1'b1, rgb};
      end
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Request words
  // ----------------------------------------------------------------------

  // Random words and lumas are drawn at the four-lane width and cut to the
  // level's. The simulator folds such a concatenation into fewer draws, so
  // a loop would change every seed's four-lane stimulus.
  function automatic logic [REQUEST_BITS-1:0] random_word();
    return REQUEST_BITS'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic logic [127:0] random_fill_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic item_t bubble();
    item_t item = '0;
    item.data = random_word();
    item.make = MAKE_GIVEN;
    return item;
  endfunction

  function automatic item_t later_pixel();
    item_t item = '0;
    item.make = MAKE_RANDOM;
    return item;
  endfunction

  function automatic item_t block_read(int block, int offset);
    item_t item = '0;
    item.make   = MAKE_BLOCK;
    item.block  = block[7:0];
    item.offset = offset[2:0];
    return item;
  endfunction

  // Lanes 0 and 1 are row pair 0 in [95:0], and at four lanes lanes 2 and
  // 3 are row pair 1 in [191:96]; the window comes from row pair 0 alone.
  function automatic item_t pixel(lanes_t enable, lumas_t luma, int row, int column,
                                  int vphase_0, int vphase_1, phases_t hphase);
    item_t item = bubble();
    item.valid       = 1'b1;
    item.data[1:0]   = 2'd1;
    item.data[29:24] = row[5:0];
    item.data[36:30] = column[6:0];
    for (int pair = 0; pair < ROW_PAIRS; pair++)
      item.data[96*pair+37 +: 6] = pair == 0 ? vphase_0[5:0] : vphase_1[5:0];
    for (int lane = 0; lane < LANES; lane++) begin
      int base = 96 * (lane / 2);
      int side = lane % 2;
      item.data[base+2+side]          = enable[lane];
      item.data[base+4+10*side +: 10] = luma[10*lane +: 10];
      item.data[base+43+6*side +: 6]  = hphase[6*lane +: 6];
    end
    return item;
  endfunction

  function automatic lumas_t random_lumas();
    return lumas_t'({10'($urandom), 10'($urandom), 10'($urandom), 10'($urandom)});
  endfunction

  function automatic item_t packet(int target);
    item_t item = bubble();
    item.valid     = 1'b1;
    item.data[1:0] = 2'd2;
    item.data[4:2] = target[2:0];
    return item;
  endfunction

  function automatic item_t siting_packet(int vertical, int horizontal);
    item_t item = packet(0);
    item.data[6:5] = vertical[1:0];
    item.data[8:7] = horizontal[1:0];
    return item;
  endfunction

  function automatic item_t table_packet(bit horizontal, int set, int phase, logic [31:0] taps);
    item_t item = packet(horizontal ? 2 : 1);
    item.data[12:11] = set[1:0];
    item.data[10:5]  = phase[5:0];
    item.data[44:13] = taps;
    return item;
  endfunction

  function automatic item_t matrix_packet(int row, int luma, int blue, int red, int offset);
    item_t item = packet(3);
    item.data[6:5]   = row[1:0];
    item.data[20:7]  = luma[13:0];
    item.data[34:21] = blue[13:0];
    item.data[48:35] = red[13:0];
    item.data[59:49] = offset[10:0];
    return item;
  endfunction

  function automatic item_t offsets_packet(int luma, int chroma, int low, int high);
    item_t item = packet(4);
    item.data[14:5]  = luma[9:0];
    item.data[24:15] = chroma[9:0];
    item.data[34:25] = low[9:0];
    item.data[44:35] = high[9:0];
    return item;
  endfunction

  function automatic item_t clip_packet(bit mask);
    item_t item = packet(5);
    item.data[5] = mask;
    return item;
  endfunction

  // Table writes are logged so that a core reset can take back the ones
  // whose packet had not reached its table by the third edge.
  function automatic void apply_packet(logic [REQUEST_BITS-1:0] request, int sample);
    logic [7:0] address = request[12:5];
    case (request[4:2])
      3'd0: begin
        vset = request[6:5];
        hset = request[8:7];
      end
      3'd1: begin
        log_table_write(sample, 0, address, vtable[address]);
        vtable[address] = request[44:13];
      end
      3'd2: begin
        log_table_write(sample, 1, address, htable[address]);
        htable[address] = request[44:13];
      end
      3'd3: if (request[6:5] != 2'd3) begin
        matrix[request[6:5]][0]     = int'($signed(request[20:7]));
        matrix[request[6:5]][1]     = int'($signed(request[34:21]));
        matrix[request[6:5]][2]     = int'($signed(request[48:35]));
        matrix_offset[request[6:5]] = int'($signed(request[59:49]));
      end
      3'd4: begin
        luma_offset   = int'(request[14:5]);
        chroma_offset = int'(request[24:15]);
        clamp_low     = int'(request[34:25]);
        clamp_high    = int'(request[44:35]);
      end
      3'd5: clip_mask = request[5];
      default: ;
    endcase
  endfunction

  function automatic void log_table_write(int sample, int kind, int address, logic [31:0] old);
    table_sample.push_back(sample);
    table_kind.push_back(kind);
    table_address.push_back(address);
    table_old.push_back(old);
    if (table_sample.size() > 32) begin
      void'(table_sample.pop_front());
      void'(table_kind.pop_front());
      void'(table_address.pop_front());
      void'(table_old.pop_front());
    end
  endfunction

  function automatic void revert_table_writes(int last_edge);
    for (int i = table_sample.size() - 1; i >= 0; i--) begin
      if (table_kind[i] == 0 && table_sample[i] >= last_edge)
        vtable[table_address[i]] = table_old[i];
      if (table_kind[i] == 1 && table_sample[i] >= last_edge - 2)
        htable[table_address[i]] = table_old[i];
    end
    table_sample.delete();
    table_kind.delete();
    table_address.delete();
    table_old.delete();
  endfunction

  // ----------------------------------------------------------------------
  // Kernel tables
  // ----------------------------------------------------------------------

  // Taps are the weights times 64, rounded, with the largest adjusted so
  // that the four add up to exactly 64.
  function automatic logic [31:0] pack_taps(int weight [4]);
    int sum     = 0;
    int largest = 0;
    for (int j = 0; j < 4; j++) begin
      sum += weight[j];
      if (weight[j] > weight[largest])
        largest = j;
    end
    weight[largest] += 64 - sum;
    return {weight[3][7:0], weight[2][7:0], weight[1][7:0], weight[0][7:0]};
  endfunction

  function automatic int round_divide(longint numerator, longint denominator);
    longint shifted  = numerator + denominator / 2;
    longint quotient = shifted / denominator;
    if (shifted % denominator != 0 && shifted < 0)
      quotient--;
    return int'(quotient);
  endfunction

  function automatic logic [31:0] catmull_rom_taps(int phase);
    longint p = phase;
    int     weight [4];
    weight[0] = round_divide(-p*p*p + 128*p*p - 4096*p, 8192);
    weight[1] = round_divide(3*p*p*p - 320*p*p + 524288, 8192);
    weight[2] = round_divide(-3*p*p*p + 256*p*p + 4096*p, 8192);
    weight[3] = round_divide(p*p*p - 64*p*p, 8192);
    return pack_taps(weight);
  endfunction

  function automatic logic [31:0] b_spline_taps(int phase);
    longint p = phase;
    int     weight [4];
    weight[0] = round_divide((64-p)*(64-p)*(64-p), 24576);
    weight[1] = round_divide(3*p*p*p - 384*p*p + 1048576, 24576);
    weight[2] = round_divide(-3*p*p*p + 192*p*p + 12288*p + 262144, 24576);
    weight[3] = round_divide(p*p*p, 24576);
    return pack_taps(weight);
  endfunction

  function automatic logic [31:0] random_taps(bit wide);
    logic [31:0] taps;
    for (int j = 0; j < 4; j++)
      taps[8*j +: 8] = wide ? 8'($urandom) : 8'($urandom_range(0, 80) - 16);
    return taps;
  endfunction

  // set 0 Catmull-Rom, 1 B-spline (vertical) and shifted Catmull-Rom
  // (horizontal), 2 any taps, 3 small taps; one phase weighs all texels
  function automatic logic [31:0] kernel_taps(bit horizontal, int set, int phase);
    if (phase == PROBE_PHASE)
      return PROBE_TAPS;
    case (set)
      0:       return catmull_rom_taps(phase);
      1:       return horizontal ? catmull_rom_taps((phase + 32) & 63) : b_spline_taps(phase);
      2:       return random_taps(1'b1);
      default: return random_taps(1'b0);
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Store blocks and lines
  // ----------------------------------------------------------------------

  function automatic int block_state(int block);
    if (block_unsure[block] >= 0)
      return BLOCK_AMBIGUOUS;
    if (block_pending[block] > 0)
      return BLOCK_LOCKED;
    return block_known[block] ? BLOCK_KNOWN : BLOCK_UNKNOWN;
  endfunction

  function automatic logic [10:0] bank_address(int block, int bank);
    logic [5:0] row  = 6'(((block >> 4) << 2) | (bank >> 1));
    logic [4:0] word = 5'(((block & 15) << 1) | (bank & 1));
    return {row, word};
  endfunction

  function automatic int address_bank(logic [10:0] address);
    return int'({address[6:5], address[0]});
  endfunction

  function automatic int address_block(logic [10:0] address);
    return int'({address[10:7], address[4:1]});
  endfunction

  function automatic int new_line(int block);
    int id = line_count;
    if (line_count >= MAX_LINES) begin
      fail("line table full");
      return 0;
    end
    line_count++;
    line_block[id]  = block;
    line_other[id]  = -1;
    line_ready[id]  = 1'b0;
    line_beats[id]  = 0;
    line_state[id]  = LINE_QUEUED;
    line_c1[id]     = -1;
    line_doomed[id] = 1'b0;
    line_old_ok[id] = 1'b1;
    line_new_ok[id] = 1'b1;
    block_pending[block]++;
    return id;
  endfunction

  // random words, one for each bank, sent in a random order
  function automatic void prepare_line(int id);
    int order [8];
    for (int b = 0; b < 8; b++) begin
      line_word[id][b] = random_fill_word();
      order[b]         = b;
    end
    for (int i = 7; i > 0; i--) begin
      int j    = $urandom_range(0, i);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 8; i++) begin
      line_addr[id][i] = bank_address(line_block[id], order[i]);
      line_data[id][i] = line_word[id][order[i]];
    end
    line_ready[id] = 1'b1;
  endfunction

  // puts the beat of a bank at a given place
  function automatic void move_bank(int id, int bank, int place);
    for (int i = 0; i < 8; i++)
      if (address_bank(line_addr[id][i]) == bank) begin
        logic [10:0]  address = line_addr[id][i];
        logic [127:0] data    = line_data[id][i];
        line_addr[id][i]     = line_addr[id][place];
        line_data[id][i]     = line_data[id][place];
        line_addr[id][place] = address;
        line_data[id][place] = data;
        return;
      end
  endfunction

  function automatic void send_line(int id);
    fill_queue.push_back(id);
  endfunction

  function automatic void release_block(int id);
    block_pending[line_block[id]]--;
    if (block_unsure[line_block[id]] == id)
      block_unsure[line_block[id]] = -1;
    if (line_other[id] >= 0)
      block_pending[line_other[id]]--;
  endfunction

  function automatic void write_line(int id);
    for (int b = 0; b < 8; b++)
      store_word[bank_address(line_block[id], b)] = line_word[id][b];
    block_known[line_block[id]] = 1'b1;
  endfunction

  function automatic void commit_line(int id);
    write_line(id);
    release_block(id);
    line_state[id] = LINE_WRITTEN;
    lines_written++;
    recent_blocks.push_back(line_block[id]);
    if (recent_blocks.size() > 8)
      void'(recent_blocks.pop_front());
  endfunction

  function automatic void drop_line(int id);
    release_block(id);
    line_state[id] = LINE_DROPPED;
    lines_dropped++;
  endfunction

  function automatic void make_unsure(int id);
    block_unsure[line_block[id]] = id;
    line_state[id]  = LINE_AMBIGUOUS;
    line_old_ok[id] = 1'b1;
    line_new_ok[id] = 1'b1;
  endfunction

  // A line that a reset may or may not have written is decided by reads of
  // its block; if the two contents cannot be told apart it is refilled later.
  function automatic void resolve_line(int id);
    if (line_new_ok[id] && !line_old_ok[id])
      write_line(id);
    else if (!(line_old_ok[id] && !line_new_ok[id]))
      block_known[line_block[id]] = 1'b0;
    release_block(id);
    line_state[id] = LINE_RESOLVED;
    lines_resolved++;
  endfunction

  // The 8 transfers after a line boundary form one line at the in-bank
  // address of the 8th; a bank with no word writes its staging word.
  function automatic void line_complete(int id);
    bit           have  [8];
    logic [127:0] words [8];
    for (int b = 0; b < 8; b++)
      have[b] = 1'b0;
    for (int i = 0; i < 8; i++) begin
      have[address_bank(line_addr[id][i])]  = 1'b1;
      words[address_bank(line_addr[id][i])] = line_data[id][i];
    end
    for (int b = 0; b < 8; b++) begin
      if (!have[b]) begin
        if (!stage_known)
          fail("broken line sent while the staging words are unknown");
        words[b] = stage_word[b];
      end
      line_word[id][b] = words[b];
    end
    if (address_block(line_addr[id][7]) != line_block[id])
      fail("line block does not match its 8th beat");
    if (line_doomed[id]) begin
      if (episode && !ready_fell)
        make_unsure(id);
      else
        drop_line(id);
    end else begin
      for (int b = 0; b < 8; b++)
        stage_word[b] = words[b];
      stage_known    = 1'b1;
      line_state[id] = LINE_COMPLETE;
      completed_queue.push_back(id);
      pending_commit.push_back(id);
    end
  endfunction

  function automatic bit fill_path_idle();
    return fill_queue.size() == 0 && fill_line < 0 && pending_commit.size() == 0 && apply_line < 0 && fill_path_quiet;
  endfunction

  // A waiting line is written by the first store bubble at or after the
  // later of its own C4 and 9 edges past the bubble that wrote the one
  // before; a bubble from C3 on may already write it.
  function automatic void store_bubble(int sample);
    int id;
    store_bubbles++;
    if (!fill_path_quiet || pending_commit.size() == 0)
      return;
    id = pending_commit[0];
    if (line_c1[id] < 0)
      return;
    if (sample >= line_c1[id] + 3 && sample >= last_commit_edge + REFILL_GAP) begin
      void'(pending_commit.pop_front());
      apply_line       = id;
      last_commit_edge = sample;
    end else if (sample >= line_c1[id] + 2 && block_unsure[line_block[id]] != id) begin
      make_unsure(id);
      line_state[id] = LINE_COMPLETE;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Expected results
  // ----------------------------------------------------------------------

  function automatic int flag_count(logic [RESULT_BITS-1:0] data);
    int count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += int'(data[32*lane+31]);
    return count;
  endfunction

  function automatic void clear_expectation(int sample, int tag);
    int slot = sample & (RING - 1);
    expect_valid[slot]   = 1'b0;
    expect_probe[slot]   = 1'b0;
    expect_sample[slot]  = tag;
    expect_line[slot]    = -1;
    expect_data[slot]    = '0;
    expect_other[slot]   = '0;
    expect_request[slot] = '0;
  endfunction

  // 0: every block settled, 1: one undecided block, 2: not readable
  function automatic int window_status(int row, int column, output int unsure_line);
    int blocks [4];
    int status = 0;
    unsure_line = -1;
    blocks[0] = block_of(row, column);
    blocks[1] = block_of(row + 3, column);
    blocks[2] = block_of(row, column + 3);
    blocks[3] = block_of(row + 3, column + 3);
    for (int i = 0; i < 4; i++) begin
      int state = block_state(blocks[i]);
      if (state == BLOCK_LOCKED && blocks[i] == stream_block)
        state = BLOCK_KNOWN;
      if (state == BLOCK_AMBIGUOUS) begin
        if (unsure_line >= 0 && unsure_line != block_unsure[blocks[i]])
          status = 2;
        else if (status == 0)
          status = 1;
        unsure_line = block_unsure[blocks[i]];
      end else if (state != BLOCK_KNOWN) begin
        status = 2;
      end
    end
    return status;
  endfunction

  function automatic void record_pixel(item_t item, int sample);
    int slot = sample & (RING - 1);
    int unsure_line;
    int status;
    expect_valid[slot]   = 1'b1;
    expect_request[slot] = item.data;
    pending_samples.push_back(sample);
    if (vector_mode) begin
      if (vector_index < vector_expect.size())
        expect_data[slot] = vector_expect[vector_index];
      else
        fail("pixel request in the vector file has no E line");
      vector_index++;
      return;
    end
    status = window_status(int'(item.data[29:24]), int'(item.data[36:30]), unsure_line);
    if (status == 2)
      fail($sformatf("bench reads an unsettled window at row %0d column %0d", item.data[29:24], item.data[36:30]));
    expect_data[slot] = pixel_result(item.data, 1'b0);
    masked_lanes += hidden_flags;
    if (status == 1) begin
      expect_probe[slot] = 1'b1;
      expect_line[slot]  = unsure_line;
      expect_other[slot] = pixel_result(item.data, 1'b1);
    end
    for (int lane = 0; lane < LANES; lane++)
      if (item.constant && item.data[96*(lane/2)+2+lane%2]) begin
        logic [31:0] value = expect_data[slot][32*lane +: 32];
        if (value[9:0] != constant_cr[9:0] || value[19:10] != constant_cb[9:0] ||
            value[29:20] != item.data[96*(lane/2)+4+10*(lane%2) +: 10])
          fail("model does not pass constant chroma through the unit taps");
      end
    for (int lane = 0; lane < LANES; lane++) begin
      bit enabled = item.data[96*(lane/2)+2+lane%2];
      bit flagged = expect_data[slot][32*lane+31];
      if (item.flag_check && flagged != item.flags[lane])
        fail($sformatf("model gives lane %0d clip flag %b, the bounds give %b", lane, flagged, item.flags[lane]));
      if (clamp_low > clamp_high && enabled && !flagged && !clip_mask)
        fail($sformatf("model leaves lane %0d unflagged with clamp low %0d above clamp high %0d", lane, clamp_low, clamp_high));
      if (clip_mask && flagged)
        fail($sformatf("model flags lane %0d with the clip flag mask set", lane));
    end
  endfunction

  function automatic void check_result();
    int sample = core_edge - LATENCY;
    int slot   = sample & (RING - 1);
    bit expected;
    if (core_edge < 4)
      return;
    expected = sample >= 1 && expect_sample[slot] == sample && expect_valid[slot];
    if (res_valid === 1'b1) begin
      if (pending_samples.size() == 0) begin
        fail("result with no request in flight");
      end else begin
        int first   = pending_samples.pop_front();
        int latency = core_edge - first;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
    if (res_valid !== expected) begin
      fail($sformatf("res_valid %b, expected %b in the slot of the request sampled at edge %0d", res_valid, expected, sample));
      return;
    end
    if (!expected) begin
      if (res_data !== '0)
        fail($sformatf("res_data %h while res_valid is 0", res_data));
      return;
    end
    results++;
    clipped_pixels += flag_count(res_data);
    for (int lane = 0; lane < LANES; lane++) begin
      pixels_returned += int'(res_data[32*lane+30]);
      if (core_edge > measure_start_edge && core_edge <= measure_end_edge)
        measure_pixels += int'(res_data[32*lane+30]);
    end
    if (expect_probe[slot]) begin
      int id        = expect_line[slot];
      bit match_old = res_data === expect_data[slot];
      bit match_new = res_data === expect_other[slot];
      probes_checked++;
      clipped_model += flag_count(match_new && !match_old ? expect_other[slot] : expect_data[slot]);
      if (!match_old && !match_new)
        fail($sformatf("request sampled at edge %0d: %h matches neither %h (old) nor %h (new line), request %h",
                       sample, res_data, expect_data[slot], expect_other[slot], expect_request[slot]));
      line_old_ok[id] &= match_old;
      line_new_ok[id] &= match_new;
      if (!line_old_ok[id] && !line_new_ok[id] && (match_old || match_new))
        fail($sformatf("reads of line %0d see the old contents and the new line at different times", id));
    end else begin
      clipped_model += flag_count(expect_data[slot]);
      if (res_data !== expect_data[slot])
        fail($sformatf("request sampled at edge %0d: res_data %h, expected %h, request %h",
                       sample, res_data, expect_data[slot], expect_request[slot]));
    end
  endfunction

  // ----------------------------------------------------------------------
  // Request stream
  // ----------------------------------------------------------------------

  function automatic bit core_accepts(int sample);
    return !core_low && sample >= core_rise_edge + 2;
  endfunction

  function automatic bit pick_window(output int row, output int column);
    int unsure_line;
    for (int attempt = 0; attempt < search_limit; attempt++) begin
      int choice = $urandom_range(0, 99);
      row    = $urandom_range(row_low, row_high);
      column = $urandom_range(0, 127);
      if (wrap_bias && choice < 12)
        row = $urandom_range(61, 63);
      if (wrap_bias && choice >= 6 && choice < 18)
        column = $urandom_range(125, 127);
      if (recent_bias && recent_blocks.size() > 0 && choice >= 60) begin
        int block = recent_blocks[$urandom_range(0, recent_blocks.size() - 1)];
        row    = ((block >> 4) * 4 + $urandom_range(0, 6) - 3) & 63;
        column = ((block & 15) * 8 + $urandom_range(0, 10) - 3) & 127;
        if (row < row_low || row > row_high)
          row = (block >> 4) * 4;
      end
      if (window_status(row, column, unsure_line) == 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // mostly whole requests, then one half, any lanes and no lane at all
  function automatic item_t random_pixel(int row, int column);
    int     choice = $urandom_range(0, 99);
    lanes_t enable = '1;
    if (choice >= 70 && choice < 80)
      enable = $urandom_range(0, 1) == 1 ? FIRST_HALF : ~FIRST_HALF;
    else if (choice >= 80 && choice < 96)
      enable = lanes_t'($urandom);
    else if (choice >= 96)
      enable = '0;
    return pixel(enable, random_lumas(), row, column, $urandom_range(0, 63), $urandom_range(0, 63), phases_t'($urandom));
  endfunction

  function automatic item_t random_packet();
    int choice = $urandom_range(0, 19);
    int phase  = $urandom_range(0, 62);
    if (phase >= PROBE_PHASE)
      phase++;
    if (choice < 4)
      return siting_packet($urandom_range(0, 3), $urandom_range(0, 3));
    if (choice < 8)
      return table_packet(1'b0, $urandom_range(0, 3), phase, random_taps(1'($urandom_range(0, 1))));
    if (choice < 12)
      return table_packet(1'b1, $urandom_range(0, 3), phase, random_taps(1'($urandom_range(0, 1))));
    if (choice < 15) begin
      int range = $urandom_range(0, 1) == 1 ? 8191 : 3000;
      return matrix_packet($urandom_range(0, 3), $urandom_range(0, 2*range) - range, $urandom_range(0, 2*range) - range,
                           $urandom_range(0, 2*range) - range, $urandom_range(0, 400) - 200);
    end
    if (choice < 17) begin
      int low  = $urandom_range(0, 200);
      int high = $urandom_range(700, 1023);
      if ($urandom_range(0, 4) == 0)
        low = $urandom_range(600, 1023);
      return offsets_packet($urandom_range(0, 1023), $urandom_range(0, 1023), low, high);
    end
    if (choice < 19)
      return packet(5);
    return packet($urandom_range(6, 7));
  endfunction

  // an idle slot, or one of the reserved kinds, which are store bubbles too
  function automatic item_t random_bubble();
    item_t item   = bubble();
    int    choice = $urandom_range(0, 3);
    if (choice >= 2) begin
      item.valid     = 1'b1;
      item.data[1:0] = choice == 2 ? 2'd0 : 2'd3;
    end
    return item;
  endfunction

  function automatic item_t random_item(int sample, bit mixed);
    int row;
    int column;
    bit accepted = core_accepts(sample);
    if (!mixed) begin
      if (pick_window(row, column))
        return random_pixel(row, column);
      return bubble();
    end
    if (!pixels_only && bubble_period > 0 && sample % bubble_period == 0)
      return bubble();
    if (!pixels_only && $urandom_range(0, 999) < bubble_permille)
      return random_bubble();
    if (!pixels_only && accepted && $urandom_range(0, 999) < packet_permille)
      return random_packet();
    if (pick_window(row, column))
      return random_pixel(row, column);
    return bubble();
  endfunction

  // A window inside one block, read with taps that weigh every texel. The
  // lanes take the first LANES of the four-lane lumas and phases.
  function automatic item_t block_pixel(int block, int column_offset);
    logic [9:0] value = 10'($urandom_range(300, 700));
    logic [5:0] probe = 6'(PROBE_PHASE);
    return pixel('1, lumas_t'({~value, value + 10'd40, ~value - 10'd40, value}), (block >> 4) * 4,
                 (block & 15) * 8 + column_offset, PROBE_PHASE, $urandom_range(0, 63),
                 phases_t'({6'($urandom), probe, 6'($urandom), probe}));
  endfunction

  function automatic item_t stream_item(int sample);
    if (alternate && sample % 2 == 1)
      return bubble();
    return block_pixel(stream_block, $urandom_range(0, 4));
  endfunction

  // Cosited 8K raster over the store window: the request at luma column x
  // (even) and row y reads the window at chroma row y/2-1 and column x/2-1,
  // with vertical phase 0 on even rows and 32 on odd ones, and horizontal
  // phases 0 and 32. At four lanes y is even and row pair 1 takes row y+1.
  function automatic item_t workload_item(int sample);
    int    row;
    int    column;
    int    unsure_line;
    item_t item;
    if (sample % 32 == 0)
      return bubble();
    row    = ((workload_y >> 1) - 1) & 63;
    column = ((workload_x >> 1) - 1) & 127;
    if (window_status(row, column, unsure_line) != 0) begin
      fail($sformatf("raster reached row %0d column %0d before its line was written", row, column));
      return bubble();
    end
    item = pixel('1, random_lumas(), row, column, 32 * (workload_y & 1), 32, phases_t'({6'd32, 6'd0, 6'd32, 6'd0}));
    workload_requests++;
    workload_x += 2;
    if (workload_x == 256) begin
      workload_x = 0;
      workload_y += ROW_PAIRS;
    end
    return item;
  endfunction

  function automatic item_t startup_item(int sample, bit accepted);
    if (accepted)
      return bubble();
    return pixel('1, random_lumas(), $urandom_range(0, 63), $urandom_range(0, 127), 0, 0, '0);
  endfunction

  // The sources are separate if statements on purpose: the simulator
  // turned an if-else chain of function calls into one expression and
  // called every branch.
  function automatic item_t next_item(int sample);
    item_t item;
    bit    accepted = core_accepts(sample);
    int    source   = request_queue.size() > 0 ? -1 : background;
    clear_expectation(sample, sample);
    if (source == -1)
      item = request_queue.pop_front();
    if (source == -1 && item.make == MAKE_RANDOM)
      item = random_item(sample, 1'b0);
    if (source == -1 && item.make == MAKE_BLOCK)
      item = block_pixel(int'(item.block), int'(item.offset));
    if (source == BACKGROUND_IDLE)
      item = bubble();
    if (source == BACKGROUND_STARTUP)
      item = startup_item(sample, accepted);
    if (source == BACKGROUND_RANDOM)
      item = random_item(sample, 1'b1);
    if (source == BACKGROUND_STREAM)
      item = stream_item(sample);
    if (source == BACKGROUND_WORKLOAD)
      item = workload_item(sample);
    if (item.after_reset && sample != core_rise_edge + 2)
      fail($sformatf("request meant for the first edge after the core reset is sampled at edge %0d, R1 is %0d",
                     sample, core_rise_edge));
    if (item.valid && item.data[1:0] == 2'd1) begin
      pixel_requests++;
      if (accepted)
        record_pixel(item, sample);
    end else if (accepted) begin
      if (item.valid && item.data[1:0] == 2'd2) begin
        apply_packet(item.data, sample);
      end
      store_bubble(sample);
    end
    return item;
  endfunction

  // ----------------------------------------------------------------------
  // Fill line sources
  // ----------------------------------------------------------------------

  function automatic int pick_line_block();
    for (int attempt = 0; attempt < search_limit; attempt++) begin
      int block = $urandom_range(block_low, block_high);
      int state = block_state(block);
      if (state == BLOCK_KNOWN || state == BLOCK_UNKNOWN)
        return block;
    end
    fail("no free block for a line");
    return block_low;
  endfunction

  function automatic int pick_known_block();
    for (int attempt = 0; attempt < search_limit; attempt++) begin
      int block = $urandom_range(block_low, block_high);
      if (block_state(block) == BLOCK_KNOWN)
        return block;
    end
    fail("no settled block to read");
    return block_low;
  endfunction

  function automatic void run_fill_policy();
    case (fill_policy)
      FILL_ALONE:
        if (fill_path_idle() && $urandom_range(0, 99) < alone_percent)
          send_line(new_line(pick_line_block()));
      FILL_FLOOD:
        if (fill_path_quiet && fill_queue.size() < 2)
          send_line(new_line(pick_line_block()));
      // The raster moves down one chroma row every 256 / ROW_PAIRS requests,
      // so it uses up a band of 16 lines every 1024 / ROW_PAIRS: one line per
      // 32 requests at four lanes and per 64 at two.
      FILL_WORKLOAD:
        if (fill_path_quiet && fill_queue.size() == 0 && workload_requests >= workload_next_line) begin
          send_line(new_line(workload_line_block));
          workload_line_block = (workload_line_block + 1) & 255;
          workload_next_line += 64 / ROW_PAIRS;
        end
      default: ;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Reset pins
  // ----------------------------------------------------------------------

  // The pins change at once; what the fall means for results, tables and
  // lines is settled at the next core edge.
  function automatic void resets_fall(bit core, bit fill);
    if (on_clock_edge())
      fail("bench changes a reset pin on a clock edge");
    if (!episode) begin
      episode       = 1'b1;
      episode_edges = 0;
      ready_fell    = 1'b0;
      late_reported = 1'b0;
    end
    fill_path_quiet = 1'b0;
    reset_fell      = 1'b1;
    fall_pending    = 1'b1;
    stage_known     = 1'b0;
    resets_applied++;
    if (core) begin
      rst_core_n        = 1'b0;
      core_low          = 1'b1;
      core_fall_time    = now_ns();
      core_fall_edge    = core_edge;
      core_fall_pending = 1'b1;
    end
    if (fill) begin
      rst_fill_n     = 1'b0;
      fill_low       = 1'b1;
      fill_fall_time = now_ns();
      fill_abandon   = 1'b1;
    end
  endfunction

  function automatic void resets_rise(bit core, bit fill);
    if (on_clock_edge())
      fail("bench changes a reset pin on a clock edge");
    if (core) begin
      if (now_ns() - core_fall_time < CORE_RESET * core_period - 0.001)
        fail("core reset shorter than its minimum");
      rst_core_n     = 1'b1;
      core_low       = 1'b0;
      core_rise_edge = core_edge + 1;
    end
    if (fill) begin
      if (now_ns() - fill_fall_time < FILL_RESET * FILL_PERIOD - 0.001)
        fail("fill reset shorter than its minimum");
      rst_fill_n = 1'b1;
      fill_low   = 1'b0;
    end
    if (!core_low && !fill_low)
      edges_since_rise = 0;
  endfunction

  // Requests sampled from F-8 on give no result, table packets that had not
  // reached their table by F3 write nothing, and every line not yet written
  // is either undecided (complete) or dropped (partial).
  function automatic void settle_fall();
    foreach (pending_commit[i])
      make_unsure(pending_commit[i]);
    pending_commit.delete();
    if (fill_line >= 0 && line_beats[fill_line] > 0)
      line_doomed[fill_line] = 1'b1;
    if (core_fall_pending) begin
      for (int sample = core_fall_edge - 8; sample <= core_fall_edge + 1; sample++)
        if (expect_sample[sample & (RING - 1)] == sample)
          expect_valid[sample & (RING - 1)] = 1'b0;
      while (pending_samples.size() > 0 && pending_samples[pending_samples.size() - 1] >= core_fall_edge - 8)
        void'(pending_samples.pop_back());
      revert_table_writes(core_fall_edge);
      reset_configuration();
    end
    fall_pending      = 1'b0;
    core_fall_pending = 1'b0;
  endfunction

  // ----------------------------------------------------------------------
  // Core side: checks and requests on every edge
  // ----------------------------------------------------------------------

  always @(posedge clk_core) begin
    item_t item;
    core_edge++;
    if (core_edge == 1)
      void'($urandom(seed + 1));
    if (core_edge == measure_start_edge)
      measure_start_time = $realtime;
    if (core_edge == measure_end_edge)
      measure_end_time = $realtime;
    if (fall_pending)
      settle_fall();
    while (completed_queue.size() > 0)
      line_c1[completed_queue.pop_front()] = core_edge;
    if (apply_line >= 0) begin
      if (reset_fell)
        make_unsure(apply_line);
      else
        commit_line(apply_line);
      apply_line = -1;
    end
    reset_fell = 1'b0;
    check_result();
    run_fill_policy();
    item = next_item(core_edge + 1);
    req_valid <= item.valid;
    req_data  <= item.data;
  end

  // ----------------------------------------------------------------------
  // Fill side: the L2 and the port checks on every edge
  // ----------------------------------------------------------------------

  // The fill port is in reset from the 4th fill edge after a pin falls
  // until fill_ready rises, which must happen after the 3rd and by the
  // 16th fill edge after the later rise.
  function automatic void watch_fill_port();
    bit pins_high = rst_core_n === 1'b1 && rst_fill_n === 1'b1;
    if (!episode) begin
      if (fill_ready !== 1'b0 && fill_ready !== 1'b1)
        fail("fill_ready is unknown");
      return;
    end
    episode_edges++;
    if (pins_high)
      edges_since_rise++;
    if (fill_ready === 1'b1) begin
      if (pins_high && ready_fell && edges_since_rise > 3) begin
        episode          = 1'b0;
        fill_path_quiet  = 1'b1;
        last_commit_edge = -1000;
      end else if (pins_high && ready_fell) begin
        fail($sformatf("fill_ready is 1 at fill edge %0d after the later reset pin rose", edges_since_rise));
      end else if (ready_fell) begin
        fail("fill_ready rose while a reset pin is low");
      end else if (episode_edges >= READY_FALL) begin
        fail($sformatf("fill_ready is still 1 at fill edge %0d after a reset pin fell", episode_edges));
        ready_fell = 1'b1;
      end
    end else if (fill_ready === 1'b0) begin
      // Before the 4th edge the port may still show the state it held
      // when the pin fell, or a random one at power-up.
      if (episode_edges >= READY_FALL)
        ready_fell = 1'b1;
    end else if (episode_edges >= READY_FALL) begin
      fail("fill_ready is unknown during a reset");
    end
    if (episode && pins_high && edges_since_rise > READY_RISE && !late_reported) begin
      fail($sformatf("fill_ready has not risen by fill edge %0d after the later reset pin rose", READY_RISE));
      late_reported = 1'b1;
    end
  endfunction

  function automatic void accept_beat(int id);
    line_beats[id]++;
    if (episode)
      line_doomed[id] = 1'b1;
    if (line_beats[id] == 8)
      line_complete(id);
  endfunction

  always @(posedge clk_fill) begin
    bit transfer;
    bit idle;
    fill_edge++;
    if (fill_edge == 1)
      void'($urandom(seed + 2));
    watch_fill_port();
    transfer = fill_valid === 1'b1 && fill_ready === 1'b1;
    if (transfer) begin
      fill_transfers++;
      if (fill_startup) begin
      end else if (vector_mode) begin
        void'(raw_addr.pop_front());
        void'(raw_data.pop_front());
      end else if (fill_line >= 0) begin
        accept_beat(fill_line);
        fill_beat++;
        if (fill_beat == 8)
          fill_line = -1;
      end else begin
        fail("transfer with no beat offered");
      end
    end
    if (fill_startup && fill_edge >= 3)
      fill_startup = 1'b0;

    // A fill reset also resets the L2, which drops its line and restarts
    // at a line boundary.
    if (fill_abandon) begin
      if (fill_line >= 0)
        drop_line(fill_line);
      fill_line    = -1;
      fill_abandon = 1'b0;
      fill_hold    = 1'b1;
    end
    if (fill_hold && (!episode || episode_edges >= READY_FALL - 1))
      fill_hold = 1'b0;

    // next beat, with random gaps and an occasional withdrawn beat
    idle = fill_startup || fill_hold || (fill_line >= 0 && fill_beat >= fill_beat_limit);
    if (!idle && !vector_mode && fill_line < 0 && fill_queue.size() > 0) begin
      fill_line = fill_queue.pop_front();
      fill_beat = 0;
      if (!line_ready[fill_line])
        prepare_line(fill_line);
      line_state[fill_line] = LINE_SENDING;
    end
    if (!idle && fill_gap_percent > 0) begin
      if ((transfer || !fill_showing) && $urandom_range(0, 99) < fill_gap_percent)
        idle = 1'b1;
      if (fill_showing && !transfer && $urandom_range(0, 399) < fill_gap_percent)
        idle = 1'b1;
    end
    fill_showing = 1'b0;
    fill_addr   <= 11'($urandom);
    fill_data   <= random_fill_word();
    if (fill_startup) begin
      fill_showing = 1'b1;
    end else if (!idle && vector_mode && raw_addr.size() > 0) begin
      fill_showing = 1'b1;
      fill_addr   <= raw_addr[0];
      fill_data   <= raw_data[0];
    end else if (!idle && !vector_mode && fill_line >= 0) begin
      fill_showing = 1'b1;
      fill_addr   <= line_addr[fill_line][fill_beat];
      fill_data   <= line_data[fill_line][fill_beat];
    end
    fill_valid <= fill_showing;
  end

  // ----------------------------------------------------------------------
  // Sequencing tasks
  // ----------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic push(item_t item);
    request_queue.push_back(item);
  endtask

  task automatic settle();
    if (on_clock_edge())
      #(0.05);
  endtask

  task automatic core_quiet();
    @(posedge clk_core);
    #(core_period / 4.0);
  endtask

  task automatic fill_quiet();
    @(posedge clk_fill);
    #(FILL_SETTLE);
  endtask

  task automatic wait_requests();
    int count = 0;
    while (request_queue.size() > 0) begin
      @(negedge clk_core);
      if (++count > 20000) begin
        fail("request queue does not drain");
        return;
      end
    end
  endtask

  task automatic wait_ready();
    int count = 0;
    while (episode) begin
      @(negedge clk_core);
      if (++count > 400) begin
        fail("fill_ready does not rise after the reset");
        return;
      end
    end
  endtask

  task automatic wait_fills();
    int count = 0;
    while (!fill_path_idle()) begin
      @(negedge clk_core);
      if (++count > 20000) begin
        fail("fill lines are not written");
        return;
      end
    end
  endtask

  task automatic wait_fill_beats(int id, int beats);
    int count = 0;
    do begin
      fill_quiet();
      if (++count > 2000) begin
        fail("fill beats are not accepted");
        return;
      end
    end while (beats == 0 ? fill_line != id : line_beats[id] < beats);
  endtask

  task automatic drain();
    background  = BACKGROUND_IDLE;
    fill_policy = FILL_NONE;
    wait_requests();
    cycles(LATENCY + 8);
    if (pending_samples.size() > 0)
      fail($sformatf("%0d requests got no result", pending_samples.size()));
  endtask

  task automatic use_bands(int first, int count);
    row_low    = first * 4;
    row_high   = (first + count) * 4 - 4;
    block_low  = first * 16;
    block_high = (first + count) * 16 - 1;
  endtask

  task automatic verify_block(int block);
    int state = block_state(block);
    if (state == BLOCK_UNKNOWN)
      return;
    if (state == BLOCK_LOCKED)
      fail($sformatf("bench reads block %0d while a line to it is in flight", block));
    push(block_read(block, 0));
    push(block_read(block, 4));
  endtask

  task automatic resolve_unsure();
    int lines [$];
    for (int id = 0; id < line_count; id++)
      if (line_state[id] == LINE_AMBIGUOUS) begin
        lines.push_back(id);
        verify_block(line_block[id]);
        verify_block(line_block[id]);
      end
    wait_requests();
    cycles(LATENCY + 4);
    foreach (lines[i])
      resolve_line(lines[i]);
  endtask

  // Both pins are low from time zero; the clocks run throughout.
  task automatic start_up();
    background = BACKGROUND_STARTUP;
    start_fill_sequence(SEQUENCE_STARTUP, 0);
    repeat (CORE_RESET + 1) @(posedge clk_core);
    #(core_period / 4.0);
    resets_rise(1'b1, 1'b0);
    wait_fill_sequence();
    wait_ready();
    background = BACKGROUND_IDLE;
    cycles(4);
  endtask

  // Tables and the part of the store that a test reads are loaded once,
  // through packets and lines like any other traffic.
  task automatic prepare(int tables, int first_band, int band_count);
    for (int entry = 0; entry < 256 && tables > 0; entry++) begin
      if (tables == 1) begin
        push(table_packet(1'b0, entry >> 6, entry & 63, kernel_taps(1'b0, entry >> 6, entry & 63)));
        push(table_packet(1'b1, entry >> 6, entry & 63, kernel_taps(1'b1, entry >> 6, entry & 63)));
      end else if (entry < 64) begin
        push(table_packet(1'b0, 0, entry, catmull_rom_taps(entry)));
        push(table_packet(1'b1, 0, entry, catmull_rom_taps(entry)));
      end
    end
    use_bands(first_band, band_count);
    for (int block = block_low; block <= block_high && band_count > 0; block++)
      send_line(new_line(block));
    wait_requests();
    wait_fills();
  endtask

  // ----------------------------------------------------------------------
  // Reset sequences
  // ----------------------------------------------------------------------

  // Pixels run through the reset and the first edges after it, so that the
  // requests at R1 and R2 are ignored and the one at R3 is answered.
  task automatic hold_core_reset(int count);
    pixels_only = 1'b1;
    #(count * core_period);
    settle();
    resets_rise(1'b1, 1'b0);
    repeat (5) @(posedge clk_core);
    pixels_only = 1'b0;
  endtask

  task automatic hold_fill_reset(int count);
    #(count * FILL_PERIOD);
    settle();
    resets_rise(1'b0, 1'b1);
  endtask

  // Run the fill side of a reset sequence here and the core side in the
  // test, which keeps its order against the core checks at a shared edge.
  // This replaces fork and join, whose join Verilator loses when
  // --output-split-cfuncs splits the test's process across C++ functions.
  always begin
    wait (fill_sequence_busy);
    if (fill_sequence_kind == SEQUENCE_STARTUP) begin
      repeat (FILL_RESET + 1) @(posedge clk_fill);
      #(FILL_SETTLE);
      resets_rise(1'b0, 1'b1);
    end else begin
      if (fill_sequence_kind == SEQUENCE_LATE_FALL) begin
        #(fill_sequence_delay);
        settle();
        resets_fall(1'b0, 1'b1);
      end
      hold_fill_reset(fill_sequence_count);
    end
    fill_sequence_busy = 1'b0;
  end

  task automatic start_fill_sequence(int kind, int count, real delay = 0.0);
    fill_sequence_kind  = kind;
    fill_sequence_count = count;
    fill_sequence_delay = delay;
    fill_sequence_busy  = 1'b1;
  endtask

  task automatic wait_fill_sequence();
    wait (!fill_sequence_busy);
  endtask

  // core cycles that last at least the given time
  function automatic int core_cycles_over(real time_ns);
    return int'($ceil(time_ns / core_period));
  endfunction

  task automatic both_reset(int core_count, int fill_count);
    resets_fall(1'b1, 1'b1);
    start_fill_sequence(SEQUENCE_HOLD, fill_count);
    hold_core_reset(core_count);
    wait_fill_sequence();
  endtask

  // kind 0 core, 1 fill, 2 both, starting after the given beat of a line,
  // each pin held for its minimum plus the given cycles of its clock
  task automatic interrupted_line(int kind, int beats, int extra, output int first, output int second);
    first  = new_line(pick_line_block());
    second = new_line(pick_line_block());
    send_line(first);
    send_line(second);
    wait_fill_beats(first, beats);
    if (kind == 0) begin
      resets_fall(1'b1, 1'b0);
      hold_core_reset(CORE_RESET + extra);
    end
    if (kind == 1) begin
      resets_fall(1'b0, 1'b1);
      hold_fill_reset(FILL_RESET + extra);
    end
    if (kind == 2)
      both_reset(CORE_RESET + extra, FILL_RESET + extra);
  endtask

  // Undecided lines are read and settled, then a new line is sent, and the
  // interrupted line, the one after it and the new one are read back.
  task automatic after_reset(int first, int second);
    wait_ready();
    send_line(new_line(pick_line_block()));
    wait_fills();
    resolve_unsure();
    verify_block(line_block[first]);
    verify_block(line_block[second]);
    verify_block(line_block[line_count - 1]);
    cycles(30);
  endtask

  task automatic non_default_configuration();
    push(siting_packet(1, 2));
    push(matrix_packet(0, 1800, 300, 2500, 7));
    push(matrix_packet(1, 2000, -500, -900, -3));
    push(offsets_packet(40, 480, 20, 1000));
    push(clip_packet(1'b1));
    wait_requests();
    cycles(20);
  endtask

  task automatic reset_traffic();
    background       = BACKGROUND_RANDOM;
    bubble_period    = 16;
    fill_gap_percent = 0;
    cycles(100);
  endtask

  // ----------------------------------------------------------------------
  // Test: traffic
  // ----------------------------------------------------------------------

  task automatic test_traffic();
    row_high        = 63;
    wrap_bias       = 1'b1;
    background      = BACKGROUND_RANDOM;
    bubble_permille = 100;
    cycles(300);

    push(siting_packet($urandom_range(0, 3), $urandom_range(0, 3)));
    push(matrix_packet(0, 2100, 200, 3000, 12));
    push(matrix_packet(1, 2300, -700, -1200, -20));
    push(matrix_packet(2, 2500, 3900, 150, 5));
    push(offsets_packet(60, 500, 16, 1000));
    wait_requests();

    recent_bias      = 1'b1;
    fill_policy      = FILL_ALONE;
    alone_percent    = 6;
    fill_gap_percent = 25;
    cycles(1500);
    push(siting_packet($urandom_range(0, 3), $urandom_range(0, 3)));
    cycles(1500);
    fill_policy = FILL_NONE;
    wait_fills();
    cycles(100);
  endtask

  // ----------------------------------------------------------------------
  // Test: sustained cosited workload
  // ----------------------------------------------------------------------

  task automatic test_workload();
    int  lines_before;
    real rate;
    workload_y          = 90;
    workload_x          = 0;
    workload_requests   = 0;
    workload_next_line  = 0;
    workload_line_block = 0;
    fill_policy         = FILL_WORKLOAD;
    background          = BACKGROUND_WORKLOAD;
    cycles(200);

    measure_start_edge = core_edge + 2;
    measure_end_edge   = measure_start_edge + 6000;
    lines_before       = lines_written;
    cycles(6004);
    rate = measure_pixels / (measure_end_time - measure_start_time);
    $display("steady window: %0d core cycles, %0d pixels, %0d lines written, %0d raster requests",
             measure_end_edge - measure_start_edge, measure_pixels, lines_written - lines_before, workload_requests);
    $display("FIGURE gpixels_per_s %0.3f", rate);
    drain();
    $display("clipped pixels: %0d returned, %0d in the model", clipped_pixels, clipped_model);
    $display("FIGURE clipped_pixels %0d", clipped_pixels);
    if (clipped_pixels == 0)
      fail("the workload returned no clipped pixel");
    if (latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("latency %0d to %0d cycles", latency_min, latency_max));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ----------------------------------------------------------------------
  // Test: fills at the slot limit
  // ----------------------------------------------------------------------

  task automatic test_slot_limit();
    int lines_before;
    int bubbles_before;
    int lines_window;
    int bubbles_window;
    background       = BACKGROUND_RANDOM;
    bubble_period    = 32;
    fill_gap_percent = 0;
    fill_policy      = FILL_FLOOD;
    cycles(300);

    lines_before   = lines_written;
    bubbles_before = store_bubbles;
    cycles(2000);
    lines_window   = lines_written - lines_before;
    bubbles_window = store_bubbles - bubbles_before;
    $display("slot limit: %0d lines written in %0d store bubbles", lines_window, bubbles_window);
    if (lines_window < bubbles_window - 1)
      fail("store bubbles at the slot limit do not each write a line");
    fill_policy = FILL_NONE;
    wait_fills();
    cycles(100);
  endtask

  // ----------------------------------------------------------------------
  // Test: line visibility
  // ----------------------------------------------------------------------

  task automatic stream_line(int block, output int id);
    stream_block = block;
    background   = BACKGROUND_STREAM;
    cycles(20);
    id = new_line(block);
    send_line(id);
  endtask

  task automatic end_stream(int id, string where);
    cycles(30);
    if (line_state[id] != LINE_WRITTEN)
      fail($sformatf("line not taken as written after the bubble %s", where));
    stream_block = -1;
    alternate    = 1'b0;
    background   = BACKGROUND_RANDOM;
    cycles(40);
  endtask

  // Returns at the falling edge after C1, so that the next two queued
  // requests are sampled at C3 and C4.
  task automatic wait_c1(int id);
    int count = 0;
    while (line_c1[id] < 0) begin
      @(negedge clk_core);
      if (++count > 1000) begin
        fail("line does not complete");
        return;
      end
    end
    if (line_c1[id] != core_edge)
      fail("bench missed the first core edge after the last beat");
  endtask

  task automatic test_fills();
    int    ids [2];
    int    transfers_before;
    int    broken;
    item_t slot;

    // lines between requests
    background       = BACKGROUND_RANDOM;
    bubble_permille  = 80;
    recent_bias      = 1'b1;
    fill_policy      = FILL_ALONE;
    alone_percent    = 10;
    fill_gap_percent = 30;
    cycles(1200);
    fill_policy = FILL_NONE;
    wait_fills();
    fill_gap_percent = 0;

    // idle stream: a staged line, bubbles, then a second line
    background = BACKGROUND_IDLE;
    ids[0] = new_line(5);
    send_line(ids[0]);
    wait_fills();
    cycles(300);
    ids[1] = new_line(22);
    send_line(ids[1]);
    wait_fills();
    background = BACKGROUND_RANDOM;
    verify_block(5);
    verify_block(22);
    verify_block(6);
    verify_block(21);
    cycles(200);

    // Bubble at C4, once idle, once a reserved kind and once a packet with
    // no effect: reads up to C3 see the old block, later ones the line.
    for (int trial = 0; trial < short_trials; trial++) begin
      slot = bubble();
      if (trial == 1)
        slot = packet(6);
      if (trial == 2) begin
        slot.valid     = 1'b1;
        slot.data[1:0] = 2'd3;
      end
      stream_line(33 + 9 * trial, ids[0]);
      wait_c1(ids[0]);
      push(block_read(33 + 9 * trial, $urandom_range(0, 4)));
      push(slot);
      end_stream(ids[0], "at C4");
    end

    // Bubble at C3: reads may see either until the next bubble writes it.
    // A pixel pair with no lane enabled is not a store bubble.
    for (int trial = 0; trial < short_trials; trial++) begin
      stream_line(37 + 7 * trial, ids[0]);
      wait_c1(ids[0]);
      slot = bubble();
      if (trial == 0)
        slot = pixel('0, random_lumas(), 4, 8, 0, 0, '0);
      push(slot);
      cycles(24);
      push(bubble());
      end_stream(ids[0], "at C3 and later");
    end

    // Every other slot a bubble: one sampled at C1 or C2 must not write
    for (int trial = 0; trial < long_trials; trial++) begin
      alternate = 1'b1;
      stream_line(49 + trial, ids[0]);
      end_stream(ids[0], "in an alternating stream");
    end

    // FIFO and stager capacity with no store bubble. The 24 beats of a
    // round move the FIFO pointers by half their range, so the second
    // round fills the FIFO with the read pointer in the other half.
    for (int round = 0; round < 2; round++) begin
      wait_fills();
      pixels_only = 1'b1;
      cycles(40);
      transfers_before = fill_transfers;
      for (int block = 56; block < 59; block++)
        send_line(new_line(block));
      cycles(200);
      if (fill_transfers - transfers_before != 16)
        fail($sformatf("%0d beats accepted with no store bubble in round %0d, expected 16",
                       fill_transfers - transfers_before, round));
      if (fill_ready !== 1'b0)
        fail("fill_ready is 1 with the FIFO and the stager full");
      pixels_only = 1'b0;
      wait_fills();
      for (int block = 56; block < 59; block++)
        verify_block(block);
      cycles(60);
    end

    // two waiting lines to one block: the later wins
    pixels_only = 1'b1;
    cycles(20);
    send_line(new_line(60));
    send_line(new_line(60));
    cycles(60);
    pixels_only = 1'b0;
    wait_fills();
    verify_block(60);
    cycles(60);

    // broken lines: a bank twice and one missing, then mixed addresses
    background = BACKGROUND_IDLE;
    send_line(new_line(12));
    wait_fills();
    broken = new_line(13);
    prepare_line(broken);
    line_addr[broken][5] = line_addr[broken][2];
    send_line(broken);
    wait_fills();
    broken = new_line(15);
    prepare_line(broken);
    line_other[broken] = 14;
    block_pending[14]++;
    for (int i = 0; i < 7; i++)
      line_addr[broken][i] = bank_address(14, address_bank(line_addr[broken][i]));
    send_line(broken);
    wait_fills();
    background = BACKGROUND_RANDOM;
    for (int block = 12; block <= 15; block++)
      verify_block(block);
    cycles(100);
  endtask

  // ----------------------------------------------------------------------
  // Test: configuration in mid-traffic
  // ----------------------------------------------------------------------

  task automatic test_config();
    int    block;
    int    id;
    item_t same;
    item_t slot;

    clip_mask_at_reset();

    // random packets of every target between pixels
    background      = BACKGROUND_RANDOM;
    bubble_permille = 60;
    packet_permille = 90;
    cycles(1500);
    packet_permille = 0;

    // a write and a read of the same entry in consecutive slots
    for (int trial = 0; trial < long_trials; trial++) begin
      logic [5:0] phase = 6'($urandom_range(0, 63));
      if (phase == PROBE_PHASE)
        phase = 0;
      block = pick_known_block();
      same  = pixel('1, lumas_t'({10'd620, 10'd480, 10'd600, 10'd500}), (block >> 4) * 4, (block & 15) * 8 + $urandom_range(0, 4),
                    phase, phase, {LANES{phase}});
      push(same);
      push(table_packet(1'b0, vset, phase, random_taps(1'b0)));
      push(same);
      push(table_packet(1'b1, hset, phase, random_taps(1'b0)));
      push(same);
      push(siting_packet($urandom_range(0, 3), $urandom_range(0, 3)));
      push(same);
      push(matrix_packet($urandom_range(0, 2), $urandom_range(1000, 3000), $urandom_range(0, 2000) - 1000,
                         $urandom_range(0, 2000) - 1000, $urandom_range(0, 40) - 20));
      push(same);
      push(offsets_packet($urandom_range(0, 100), $urandom_range(400, 600), $urandom_range(0, 100), $urandom_range(900, 1023)));
      push(same);
      wait_requests();
      cycles(10);
    end

    // reserved kinds and targets change nothing
    for (int i = 0; i < 40; i++) begin
      slot       = bubble();
      slot.valid = 1'b1;
      if (i % 4 == 2)
        slot = packet($urandom_range(6, 7));
      if (i % 4 == 3)
        slot = matrix_packet(3, $urandom_range(0, 16383), $urandom_range(0, 16383), $urandom_range(0, 16383), 0);
      if (i % 4 == 1)
        slot.data[1:0] = 2'd3;
      if (i % 4 == 0)
        slot.data[1:0] = 2'd0;
      push(slot);
      push(later_pixel());
    end
    wait_requests();
    cycles(40);

    // constant chroma passes the unit taps unchanged
    background  = BACKGROUND_IDLE;
    constant_cb = $urandom_range(0, 1023);
    constant_cr = $urandom_range(0, 1023);
    cycles(LATENCY + 2);
    push(siting_packet(2, 3));
    push(table_packet(1'b0, 2, 0, UNIT_TAPS));
    push(table_packet(1'b1, 3, 0, UNIT_TAPS));
    push(matrix_packet(0, 0, 0, 2048, 0));
    push(matrix_packet(1, 0, 2048, 0, 0));
    push(matrix_packet(2, 2048, 0, 0, 0));
    push(offsets_packet(0, 0, 0, 1023));
    id = new_line(40);
    prepare_line(id);
    for (int i = 0; i < 8; i++)
      for (int t = 0; t < 4; t++)
        line_data[id][i][32*t +: 32] = {constant_cr[9:0], 6'($urandom), constant_cb[9:0], 6'($urandom)};
    send_line(id);
    wait_requests();
    wait_fills();
    for (int i = 0; i < 12; i++) begin
      slot          = pixel(lanes_t'($urandom), random_lumas(), 8, 64 + $urandom_range(0, 4), 0, 0, '0);
      slot.constant = 1'b1;
      push(slot);
    end
    wait_requests();
    cycles(LATENCY + 2);

    // Clamp bounds on and next to every lane's value, each written in the
    // slot before the pixel. One channel carries luma and the other two
    // a constant inside the bounds, both from the matrix rows. A random
    // clip control packet earlier in the run may have left the mask set,
    // which would hide the flags that these trials check, so it is
    // cleared first where the model holds it set.
    if (clip_mask)
      push(clip_packet(1'b0));
    for (int trial = 0; trial < 12; trial++) begin
      int     channel  = trial % 3;
      int     top      = $urandom_range(1, 500);
      int     bottom   = trial < 9 ? $urandom_range(1, top) : top + $urandom_range(1, 400);
      int     shift    = $urandom_range(0, 1021 - (bottom > top ? bottom : top));
      int     points [4];
      lanes_t enable   = trial % 3 == 1 ? lanes_t'($urandom) : '1;
      lanes_t expected;
      lumas_t lumas;
      points[0] = bottom - 1;
      points[1] = bottom;
      points[2] = top;
      points[3] = top + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        int value = points[(lane + trial) % 4];
        lumas[10*lane +: 10] = 10'(value + shift);
        expected[lane]       = enable[lane] && (value < bottom || value > top);
      end
      for (int row = 0; row < 3; row++)
        push(matrix_packet(row, row == channel ? 2048 : 0, 0, 0, row == channel ? 0 : (bottom + top) / 2));
      slot = pixel(enable, lumas, 8, 64 + $urandom_range(0, 4), 0, 0, '0);
      push(slot);
      push(offsets_packet(shift, $urandom_range(0, 1023), bottom, top));
      slot.flag_check = 1'b1;
      slot.flags      = expected;
      push(slot);
    end
    push(matrix_packet(0, 0, 0, 2048, 0));
    push(matrix_packet(1, 0, 2048, 0, 0));
    push(matrix_packet(2, 2048, 0, 0, 0));
    wait_requests();
    cycles(LATENCY + 2);

    // clamp low above clamp high
    background = BACKGROUND_RANDOM;
    push(offsets_packet(64, 512, 800, 300));
    cycles(200);
    push(offsets_packet(64, 512, 0, 1023));
    cycles(100);

    clip_mask_cases();
    rounding_point();
  endtask

  // Every matrix row takes luma at weight 2, so luma 512 lies exactly on
  // the half step of the channel's sum and 511 lies two units of 2^-11
  // below it. A channel bias that is low by up to one step, or high by 2
  // to 2049 units, moves one of them to the next output value.
  task automatic rounding_point();
    push(offsets_packet(0, 512, 0, 1023));
    for (int row = 0; row < 3; row++)
      push(matrix_packet(row, 2, 0, 0, 100 + 300 * row));
    for (int i = 0; i < 8; i++) begin
      int     block = pick_known_block();
      lumas_t lumas;
      for (int lane = 0; lane < LANES; lane++)
        lumas[10*lane +: 10] = 10'(511 + (lane + i) % 2);
      push(pixel('1, lumas, (block >> 4) * 4, (block & 15) * 8 + $urandom_range(0, 4),
                 $urandom_range(0, 63), $urandom_range(0, 63), phases_t'($urandom)));
    end
    wait_requests();
    cycles(LATENCY + 2);
  endtask

  // ----------------------------------------------------------------------
  // Clip flag mask
  // ----------------------------------------------------------------------

  // Every matrix row passes luma alone, so each channel of a lane holds its
  // luma minus the luma offset, here called the shift.
  task automatic luma_matrix(int shift, int low, int high);
    for (int row = 0; row < 3; row++)
      push(matrix_packet(row, 2048, 0, 0, 0));
    push(offsets_packet(shift, $urandom_range(0, 1023), low, high));
  endtask

  // lumas on and next to the bounds, or only past them
  function automatic lumas_t bound_lumas(int shift, int low, int high, bit outside);
    int     points [4];
    lumas_t lumas;
    points[0] = low - 1;
    points[1] = low;
    points[2] = high;
    points[3] = high + 1;
    for (int lane = 0; lane < LANES; lane++)
      lumas[10*lane +: 10] = 10'(points[outside ? 3 * $urandom_range(0, 1) : $urandom_range(0, 3)] + shift);
    return lumas;
  endfunction

  // The expected flags come from the bounds and the intended mask, and
  // record_pixel holds the model to them.
  function automatic item_t mask_pixel(lanes_t enable, lumas_t lumas, int shift, int low, int high, bit mask);
    int    block = pick_known_block();
    item_t item  = pixel(enable, lumas, (block >> 4) * 4, (block & 15) * 8 + $urandom_range(0, 4),
                         $urandom_range(0, 63), $urandom_range(0, 63), phases_t'($urandom));
    item.flag_check = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      int value = int'(lumas[10*lane +: 10]) - shift;
      item.flags[lane] = enable[lane] && !mask && (value < low || value > high);
    end
    return item;
  endfunction

  // No clip control packet has been sent since the reset at start-up.
  task automatic clip_mask_at_reset();
    int low  = $urandom_range(1, 400);
    int high = $urandom_range(600, 1000);
    background = BACKGROUND_IDLE;
    luma_matrix(0, low, high);
    for (int i = 0; i < 16; i++)
      push(mask_pixel(lanes_t'($urandom) | lanes_t'(1 << (i % LANES)), bound_lumas(0, low, high, i % 2 == 0), 0, low, high, 1'b0));
    wait_requests();
    cycles(LATENCY + 2);
  endtask

  task automatic clip_mask_cases();
    int     low   = $urandom_range(1, 400);
    int     high  = $urandom_range(600, 1000);
    int     shift = 0;
    bit     mask  = 1'b0;
    lanes_t enable;
    lumas_t lumas;
    item_t  slot;
    background = BACKGROUND_IDLE;
    cycles(LATENCY + 2);
    luma_matrix(shift, low, high);
    push(clip_packet(mask));

    // set and cleared in the slots next to a pixel
    for (int trial = 0; trial < long_trials; trial++) begin
      enable = trial % 2 == 0 ? '1 : lanes_t'($urandom);
      lumas  = bound_lumas(shift, low, high, trial % 3 == 0);
      push(mask_pixel(enable, lumas, shift, low, high, 1'b0));
      push(clip_packet(1'b1));
      push(mask_pixel(enable, lumas, shift, low, high, 1'b1));
      push(clip_packet(1'b1));
      push(mask_pixel(enable, lumas, shift, low, high, 1'b1));
      push(clip_packet(1'b0));
      push(mask_pixel(enable, lumas, shift, low, high, 1'b0));
      push(clip_packet(1'b0));
      push(mask_pixel(enable, lumas, shift, low, high, 1'b0));
    end

    // two clip control packets back to back, the second holds
    for (int trial = 0; trial < 4; trial++) begin
      push(clip_packet(trial[0]));
      push(clip_packet(trial[1]));
      push(mask_pixel('1, bound_lumas(shift, low, high, 1'b1), shift, low, high, trial[1]));
    end
    mask = 1'b1;

    // Clip control and offsets packets back to back, in turn in both
    // orders. The lumas sit at the new bounds, so the flags of the pixel
    // before and after change with either packet.
    for (int trial = 0; trial < long_trials; trial++) begin
      int next_low  = $urandom_range(1, 400);
      int next_high = $urandom_range(600, 1000);
      lumas = bound_lumas(shift, next_low, next_high, 1'b0);
      push(mask_pixel('1, lumas, shift, low, high, mask));
      mask = !mask;
      low  = next_low;
      high = next_high;
      if (trial % 2 == 0) begin
        push(clip_packet(mask));
        push(offsets_packet(shift, $urandom_range(0, 1023), low, high));
      end else begin
        push(offsets_packet(shift, $urandom_range(0, 1023), low, high));
        push(clip_packet(mask));
      end
      push(mask_pixel('1, lumas, shift, low, high, mask));
    end

    // clamp low above clamp high: every channel clips
    for (int trial = 0; trial < 4; trial++) begin
      int inverted_low  = $urandom_range(300, 1023);
      int inverted_high = $urandom_range(0, inverted_low - 1);
      push(offsets_packet(shift, $urandom_range(0, 1023), inverted_low, inverted_high));
      for (int i = 0; i < 4; i++) begin
        mask = i % 2 == trial % 2;
        push(clip_packet(mask));
        push(mask_pixel(lanes_t'($urandom), random_lumas(), shift, inverted_low, inverted_high, mask));
        push(mask_pixel('1, random_lumas(), shift, inverted_low, inverted_high, mask));
      end
    end
    push(offsets_packet(shift, $urandom_range(0, 1023), low, high));

    // disabled lanes with the mask set and cleared
    for (int pattern = 0; pattern < (1 << LANES); pattern++) begin
      lumas = bound_lumas(shift, low, high, 1'b1);
      push(clip_packet(1'b1));
      push(mask_pixel(lanes_t'(pattern), lumas, shift, low, high, 1'b1));
      push(clip_packet(1'b0));
      push(mask_pixel(lanes_t'(pattern), lumas, shift, low, high, 1'b0));
    end

    // Packets of targets 0 to 4 whose bit 5 is the inverse of the mask:
    // vset bit 0, phase bit 0, matrix row bit 0 and luma offset bit 0. A
    // packet of another kind and, at four lanes, a clip control packet in
    // row pair 1 of a siting packet carry target 5 with the inverse as well.
    for (int trial = 0; trial < 4; trial++) begin
      bit inverse = trial % 2 == 0;
      int phase   = 2 * $urandom_range(0, 31) + int'(inverse);
      if (phase == PROBE_PHASE)
        phase = PROBE_PHASE + 2;
      mask  = !inverse;
      shift = int'(inverse) + 2 * $urandom_range(0, 20);
      push(clip_packet(mask));
      push(siting_packet(2 * $urandom_range(0, 1) + int'(inverse), $urandom_range(0, 3)));
      push(table_packet(1'b0, $urandom_range(0, 3), phase, random_taps(1'b0)));
      push(table_packet(1'b1, $urandom_range(0, 3), phase, random_taps(1'b0)));
      push(matrix_packet(int'(inverse), 2048, 0, 0, 0));
      push(matrix_packet(2 + int'(inverse), inverse ? $urandom_range(0, 8191) : 2048, 0, 0, 0));
      push(offsets_packet(shift, $urandom_range(0, 1023), low, high));
      slot = siting_packet($urandom_range(0, 3), $urandom_range(0, 3));
      for (int pair = 1; pair < ROW_PAIRS; pair++)
        slot.data[96*pair +: 6] = {inverse, 3'd5, 2'd2};
      push(slot);
      slot = bubble();
      slot.valid     = 1'b1;
      slot.data[5:0] = {inverse, 3'd5, trial < 2 ? 2'd0 : 2'd3};
      push(slot);
      for (int i = 0; i < 4; i++)
        push(mask_pixel(lanes_t'($urandom), bound_lumas(shift, low, high, 1'b0), shift, low, high, mask));
    end

    // A pixel request whose bits [5:0] read as a clip control packet
    lumas = bound_lumas(shift, low, high, 1'b1);
    lumas[1:0] = {!mask, 1'b1};
    push(mask_pixel(lanes_t'(4'b1101), lumas, shift, low, high, mask));

    // clip control packets with random bits above bit 5
    for (int i = 0; i < 24; i++) begin
      slot = packet(5);
      mask = slot.data[5];
      push(slot);
      push(mask_pixel(lanes_t'($urandom), bound_lumas(shift, low, high, i % 3 == 0), shift, low, high, mask));
    end
    push(clip_packet(1'b0));
    wait_requests();
    cycles(LATENCY + 2);
  endtask

  // ----------------------------------------------------------------------
  // Test: resets
  // ----------------------------------------------------------------------

  // Table packets sampled at F-3 to F0 of a core reset: the horizontal one
  // at F-3 and the vertical one at F-1 are the last that still write.
  task automatic table_writes_at_reset();
    wait_requests();
    @(negedge clk_core);
    push(table_packet(1'b1, 0, 40, random_taps(1'b0)));
    push(table_packet(1'b1, 0, 41, random_taps(1'b0)));
    push(table_packet(1'b0, 0, 42, random_taps(1'b0)));
    push(table_packet(1'b0, 0, 43, random_taps(1'b0)));
    repeat (5) @(posedge clk_core);
    #(core_period / 4.0);
    resets_fall(1'b1, 1'b0);
    hold_core_reset(CORE_RESET);
    wait_ready();
    for (int i = 0; i < 16; i++) begin
      int         block      = pick_known_block();
      logic [5:0] horizontal = 6'(40 + i % 2);
      push(pixel('1, lumas_t'({10'd500, 10'd520, 10'd540, 10'd560}), (block >> 4) * 4, (block & 15) * 8 + i % 5,
                 42 + i % 2, 43 - i % 2, phases_t'({horizontal, 6'(41 - i % 2), horizontal, horizontal})));
    end
    wait_requests();
    cycles(30);
  endtask

  // With the clamp inverted every lane is clipped up to the core reset,
  // and the packets at R1 and R2 that invert it again are ignored. The
  // request at R3 reads chroma 512 with the reset matrix, where luma 63
  // gives -1 and 941 gives 1024, and 64 and 940 land on the bounds. From
  // the second trial the mask is set before the reset as well, and clip
  // control packets that set it again take R1, R2 or both.
  task automatic flags_after_core_reset();
    int     block = pick_line_block();
    int     id    = new_line(block);
    int     edge_before;
    int     points [4];
    item_t  first;
    lumas_t lumas;
    lanes_t expected;
    points[0] = 63;
    points[1] = 64;
    points[2] = 940;
    points[3] = 941;
    prepare_line(id);
    for (int i = 0; i < 8; i++)
      for (int t = 0; t < 4; t++)
        line_data[id][i][32*t +: 32] = {10'd512, 6'($urandom), 10'd512, 6'($urandom)};
    send_line(id);
    wait_fills();
    for (int trial = 0; trial < 4; trial++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lumas[10*lane +: 10] = 10'(points[(lane + trial) % 4]);
        expected[lane]       = points[(lane + trial) % 4] == 63 || points[(lane + trial) % 4] == 941;
      end
      push(offsets_packet(64, 512, 1023, 0));
      if (trial > 0)
        push(clip_packet(1'b1));
      wait_requests();
      cycles(30);
      core_quiet();
      resets_fall(1'b1, 1'b0);
      pixels_only = 1'b1;
      #((CORE_RESET - 1) * core_period);
      push(trial % 2 == 1 ? clip_packet(1'b1) : offsets_packet(64, 512, 1023, 0));
      edge_before = core_edge;
      #(core_period);
      settle();
      resets_rise(1'b1, 1'b0);
      if (edge_before != core_rise_edge - 2)
        fail("clamp packet meant for R1 of the core reset is sampled at another edge");
      first = pixel('1, lumas, (block >> 4) * 4, (block & 15) * 8 + $urandom_range(0, 4),
                    $urandom_range(0, 63), $urandom_range(0, 63), phases_t'($urandom));
      first.flag_check  = 1'b1;
      first.flags       = expected;
      first.after_reset = 1'b1;
      push(trial >= 2 ? clip_packet(1'b1) : offsets_packet(64, 512, 1023, 0));
      push(first);
      repeat (5) @(posedge clk_core);
      pixels_only = 1'b0;
      wait_ready();
      cycles(20);
    end
  endtask

  task automatic test_reset_core();
    int first;
    int second;
    reset_traffic();
    non_default_configuration();
    core_quiet();
    resets_fall(1'b1, 1'b0);
    hold_core_reset(CORE_RESET);
    wait_ready();
    cycles(40);
    flags_after_core_reset();
    for (int trial = 0; trial < long_trials; trial++) begin
      non_default_configuration();
      interrupted_line(0, $urandom_range(1, 7), trial < 3 ? 0 : $urandom_range(1, 30), first, second);
      after_reset(first, second);
    end
    table_writes_at_reset();
    cycles(50);
  endtask

  // A fill reset cuts a line after its first three beats have reached the
  // stager, in the banks of beats 3 to 5 of the line before it. The L2
  // holds the line around the fall, so no beat is in flight and the flush
  // moves no word into the stager. A broken line after the reset writes
  // the banks it misses from the staging words of the cut beats.
  task automatic staged_beats_at_reset();
    int previous;
    int cut;
    int broken;
    wait_fills();
    previous = new_line(pick_line_block());
    send_line(previous);
    wait_fills();

    cut = new_line(pick_line_block());
    prepare_line(cut);
    for (int i = 0; i < 3; i++)
      move_bank(cut, address_bank(line_addr[previous][3 + i]), i);
    fill_beat_limit = 3;
    send_line(cut);
    wait_fill_beats(cut, 3);
    cycles(20);
    fill_quiet();
    resets_fall(1'b0, 1'b1);
    // staging words the flush leaves
    for (int i = 0; i < 3; i++)
      stage_word[address_bank(line_addr[cut][i])] = line_data[cut][i];
    stage_known = 1'b1;
    hold_fill_reset(FILL_RESET);
    wait_ready();
    fill_beat_limit = 8;

    // no word for the banks of the cut beats
    broken = new_line(pick_line_block());
    prepare_line(broken);
    for (int i = 0; i < 3; i++)
      move_bank(broken, address_bank(line_addr[previous][3 + i]), i);
    for (int i = 0; i < 3; i++)
      line_addr[broken][i] = line_addr[broken][3 + i];
    send_line(broken);
    wait_fills();
    verify_block(line_block[broken]);
    verify_block(line_block[previous]);
    cycles(30);
  endtask

  task automatic test_reset_fill();
    int first;
    int second;
    reset_traffic();
    fill_quiet();
    resets_fall(1'b0, 1'b1);
    hold_fill_reset(FILL_RESET);
    wait_ready();
    cycles(40);
    for (int trial = 0; trial < long_trials; trial++) begin
      interrupted_line(1, $urandom_range(1, 7), trial < 3 ? 0 : $urandom_range(1, 30), first, second);
      after_reset(first, second);
    end
    staged_beats_at_reset();
    cycles(50);
  endtask

  task automatic test_reset_both();
    int first;
    int second;
    reset_traffic();
    non_default_configuration();
    core_quiet();
    both_reset(CORE_RESET, FILL_RESET);
    wait_ready();
    cycles(40);
    for (int trial = 0; trial < short_trials; trial++) begin
      interrupted_line(2, $urandom_range(1, 7), 0, first, second);
      after_reset(first, second);
    end

    // core first, fill inside it
    first = new_line(pick_line_block());
    send_line(first);
    wait_fill_beats(first, 3);
    core_quiet();
    resets_fall(1'b1, 1'b0);
    start_fill_sequence(SEQUENCE_LATE_FALL, FILL_RESET, 4.1);
    hold_core_reset(core_cycles_over(4.1 + FILL_RESET * FILL_PERIOD + 3.0));
    wait_fill_sequence();
    after_reset(first, first);

    // fill first, core starting during the flush
    first = new_line(pick_line_block());
    send_line(first);
    wait_fill_beats(first, 5);
    resets_fall(1'b0, 1'b1);
    hold_fill_reset(FILL_RESET);
    repeat (3) @(posedge clk_fill);
    #(FILL_SETTLE);
    resets_fall(1'b1, 1'b0);
    hold_core_reset(CORE_RESET);
    after_reset(first, first);
    cycles(50);
  endtask

  task automatic test_reset_sweep();
    int first;
    int second;
    int plan [$];
    reset_traffic();
    for (int step = 0; step < 27; step++)
      plan.push_back(step);
    foreach (plan[i]) begin
      interrupted_line(plan[i] / 9, plan[i] % 9, 0, first, second);
      after_reset(first, second);
    end
    cycles(50);
  endtask

  // ----------------------------------------------------------------------
  // Test: directed vectors
  // ----------------------------------------------------------------------

  task automatic test_vectors();
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      fail("no +vectors file given");
      return;
    end
    play_vectors(path);

    // A second file plays in the same run, which keeps the runs within twelve
    if ($value$plusargs("more_vectors=%s", path))
      play_vectors(path);
    drain();
    if (vector_index != vector_expect.size())
      fail($sformatf("%0d of %0d expected results were checked", vector_index, vector_expect.size()));
  endtask

  // A second file queues behind the first, so requests and fills keep
  // their order across the two.
  task automatic play_vectors(string path);
    string                   text;
    string                   tag;
    int                      file;
    int                      number      = 0;
    int                      pixel_lines = 0;
    int                      sent        = 0;
    int                      earlier     = vector_expect.size();
    int                      fields;
    int                      count;
    int                      wait_count;
    logic [10:0]             address;
    logic [127:0]            data;
    logic [REQUEST_BITS-1:0] request;
    logic [RESULT_BITS-1:0]  expected;
    string                   kinds    [$];
    int                      counts   [$];
    logic [REQUEST_BITS-1:0] requests [$];
    logic [10:0]             all_addr [$];
    logic [127:0]            all_data [$];
    item_t                   slot;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, file) > 0) begin
      number++;
      fields = $sscanf(text, "%s", tag);
      if (fields < 1 || tag.len() == 0 || tag[0] == "#")
        continue;
      if (tag == "F") begin
        fields = $sscanf(text, "%s %h %h", tag, address, data);
        all_addr.push_back(address);
        all_data.push_back(data);
        kinds.push_back("F");
        counts.push_back(0);
        requests.push_back('0);
      end else if (tag == "W") begin
        fields = $sscanf(text, "%s %d", tag, count);
        kinds.push_back("W");
        counts.push_back(count);
        requests.push_back('0);
      end else if (tag == "R") begin
        fields = $sscanf(text, "%s %h", tag, request);
        kinds.push_back("R");
        counts.push_back(0);
        requests.push_back(request);
        if (request[1:0] == 2'd1)
          pixel_lines++;
      end else if (tag == "E") begin
        fields = $sscanf(text, "%s %h", tag, expected);
        vector_expect.push_back(expected);
      end else begin
        fields = 0;
      end
      if (fields != (tag == "F" ? 3 : 2))
        fail($sformatf("%s line %0d is not understood: %s", path, number, text));
    end
    $fclose(file);
    if (pixel_lines != vector_expect.size() - earlier)
      fail($sformatf("%s has %0d pixel requests and %0d E lines", path, pixel_lines, vector_expect.size() - earlier));
    if (kinds.size() == 0)
      fail($sformatf("%s holds no vectors", path));

    // Beats wait until the requests before them have been issued, and a W
    // waits until the beats before it have transferred.
    vector_mode = 1'b1;
    foreach (kinds[i]) begin
      if (kinds[i] == "F") begin
        if (i == 0 || kinds[i-1] != "F")
          wait_requests();
        raw_addr.push_back(all_addr[sent]);
        raw_data.push_back(all_data[sent]);
        sent++;
      end else if (kinds[i] == "W") begin
        wait_requests();
        wait_count = 0;
        while (raw_addr.size() > 0 && wait_count < 5000) begin
          @(negedge clk_core);
          wait_count++;
        end
        if (raw_addr.size() > 0)
          fail("vector fill beats are not accepted");
        for (int c = 0; c < counts[i]; c++)
          push(bubble());
      end else begin
        slot       = '0;
        slot.valid = 1'b1;
        slot.data  = requests[i];
        push(slot);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    int tables;
    int first_band;
    int band_count;
    initialize_model();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    start_up();

    tables     = 1;
    first_band = 0;
    band_count = 4;
    if (test_name == "traffic")
      band_count = 16;
    if (test_name == "workload") begin
      tables     = 2;
      first_band = 11;
      band_count = 5;
    end
    if (test_name == "vectors") begin
      tables     = 0;
      band_count = 0;
    end
    prepare(tables, first_band, band_count);

    case (test_name)
      "traffic":     test_traffic();
      "workload":    test_workload();
      "slot_limit":  test_slot_limit();
      "fills":       test_fills();
      "config":      test_config();
      "reset_core":  test_reset_core();
      "reset_fill":  test_reset_fill();
      "reset_both":  test_reset_both();
      "reset_sweep": test_reset_sweep();
      "vectors":     test_vectors();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
