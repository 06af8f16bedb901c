// Case storage, stream pacers and output checkers common to both benches

localparam int MAX_IQ = 16384;
localparam int MAX_GRID = 8192;
localparam int MAX_GSM = 16384;
localparam int MAX_BEATS = 8192;
localparam int MAX_FRAMES = 512;
localparam int MAX_SEGMENTS = 4;
localparam int IQ_WIDTH = 16 + 32 * ANTENNAS;
localparam int GRID_WIDTH = 20 + 36 * ANTENNAS;
localparam int BEAT_DATA = 32 * ANTENNAS;
localparam int BEAT_WIDTH = 48 + BEAT_DATA;
localparam int IQ_PERIOD_CYCLES = 5875;
localparam int IQ_PERIOD_SAMPLES = 768;
localparam int GRID_PERIOD_CYCLES = 1175;
localparam int GRID_PERIOD_SAMPLES = 84;
localparam int FRAME_SAMPLES = 32;
localparam real DRIVE_DELAY = 1.0;


// partition register offsets
localparam logic [7:0] CARRIER_EN = 8'h00;
localparam logic [7:0] PART_STATUS = 8'h04;
localparam logic [7:0] DROPPED = 8'h08;
localparam logic [7:0] CARRIER_ST = 8'h0C;
localparam logic [7:0] NCO_FREQ = 8'h20;
localparam logic [7:0] LMS_STEP = 8'h40;
localparam logic [7:0] LMS_WEIGHT = 8'h80;

// Run bookkeeping

string test_name;
longint cycle = 0;
longint watchdog_cycles = 400000;
int error_count = 0;
string first_error = "";
int carriers = 0;
logic judging = 0;

task automatic report_error(input string message);
  error_count++;
  if (error_count == 1) first_error = message;
  if (error_count <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  if (error_count >= 20) finish_run();
endtask

task automatic finish_run();
  if (error_count == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
  end
  $finish;

  // The time step still completes after $finish, so the caller must not go on.
  #1000;
endtask

task automatic check_value(input string what, input logic [63:0] seen, input logic [63:0] expected);
  if (seen !== expected) report_error($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, expected));
endtask

task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk);
endtask

// Bench-owned random numbers, so that a seed repeats a run in any simulator
logic [31:0] random_state = 32'h1234_5678;

function automatic logic [31:0] next_random();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

function automatic int random_below(input int limit);
  return int'(next_random() % limit);
endfunction

// Case storage

logic [31:0] setup_words [0:255];
logic [IQ_WIDTH-1:0] iq_lines [0:MAX_IQ-1];
logic [GRID_WIDTH-1:0] grid_lines [0:MAX_GRID-1];
logic [59:0] gsm_lines [0:MAX_GSM-1];
logic [BEAT_WIDTH-1:0] beat_lines [0:MAX_BEATS-1];
logic [31:0] final_words [0:MAX_SEGMENTS*256-1];
longint grid_cycle [0:MAX_GRID-1];

function automatic int parameter_word(input int index);
  return int'(setup_words[8 + index]);
endfunction

function automatic logic [31:0] segment_word(input int segment, input int index);
  return setup_words[64 + 32 * segment + index];
endfunction

task automatic load_cases(input string bench, input string scenario);
  string folder;
  string sub;
  folder = $sformatf("tests/cases/%s/%s", bench, scenario);
  sub = $sformatf("%s/c%0d", folder, carriers);
  foreach (setup_words[i]) setup_words[i] = 0;
  $readmemh({sub, "/setup.hex"}, setup_words);
  if (setup_words[0] != 32'(carriers)) begin
    report_error($sformatf("%s was made for %0d carriers", sub, setup_words[0]));
    finish_run();
  end
  if (setup_words[2] > 0) $readmemh({folder, "/iq.hex"}, iq_lines, 0, int'(setup_words[2]) - 1);
  if (setup_words[3] > 0) $readmemh({folder, "/grid.hex"}, grid_lines, 0, int'(setup_words[3]) - 1);
  if (setup_words[4] > 0) $readmemh({sub, "/gsm.hex"}, gsm_lines, 0, int'(setup_words[4]) - 1);
  if (setup_words[5] > 0) $readmemh({sub, "/beats.hex"}, beat_lines, 0, int'(setup_words[5]) - 1);
  $readmemh({sub, "/final.hex"}, final_words, 0, int'(setup_words[1]) * 256 - 1);
  $display("cases %s: %0d segments, %0d I/Q lines, %0d grid lines, %0d GSM samples, %0d beats",
           sub, setup_words[1], setup_words[2], setup_words[3], setup_words[4], setup_words[5]);
endtask

function automatic logic [31:0] final_word(input int segment, input int antenna, input int carrier, input int index);
  return final_words[((segment * 4 + antenna) * 8 + carrier) * 8 + index];
endfunction

// Input pacing
// I/Q line k of a segment goes out at origin + floor(slot * 5875 / 768), grid line k of antenna a at
// origin + floor(slot * 1175 / 84) + extra + shift[a], where slot counts lines and skipped slots.

logic iq_on = 0;
logic iq_hold = 0;
int iq_line = 0;
int iq_stop = 0;
longint iq_origin = 0;
longint iq_slot = 0;
longint iq_previous = 0;
int iq_sent = 0;
int iq_junk_left = 0;
longint iq_junk_due = 0;
longint iq_due_cycle = 0;
longint traffic_origin = 0;

// Random I/Q for the runs that check outputs against each other instead of the model
int free_iq_left = 0;
longint free_iq_due = 0;
int free_iq_sent = 0;
int free_iq_spacing = 0;

logic grid_on = 0;
int grid_line [ANTENNAS];
int grid_stop = 0;
longint grid_origin = 0;
longint grid_slot [ANTENNAS];
longint grid_extra [ANTENNAS];
int grid_sent = 0;
int grid_segment_first = 0;

logic manual_iq [ANTENNAS];
logic [31:0] manual_iq_data [ANTENNAS];
logic manual_grid [ANTENNAS];
logic manual_grid_first [ANTENNAS];
logic [31:0] manual_grid_data [ANTENNAS];

function automatic int close_cycles(input int code);
  if (code == 8) return carriers;
  if (code == 9) return carriers + 1;
  return code;
endfunction

function automatic longint iq_due(input int line);
  logic [15:0] control;
  longint slot;
  control = iq_lines[line][IQ_WIDTH-1 -: 16];
  slot = iq_slot + longint'(control[11:0]);
  if (control[15:12] != 0) return iq_previous + close_cycles(int'(control[15:12]));
  return iq_origin + (slot * IQ_PERIOD_CYCLES) / IQ_PERIOD_SAMPLES;
endfunction

function automatic longint grid_due(input int antenna, input int line);
  logic [GRID_WIDTH-1:0] entry;
  longint slot;
  longint extra;
  entry = grid_lines[line];
  slot = grid_slot[antenna] + longint'(entry[36*ANTENNAS +: 12]);
  extra = grid_extra[antenna] + longint'(entry[36*ANTENNAS+12 +: 4]);
  return grid_origin + (slot * GRID_PERIOD_CYCLES) / GRID_PERIOD_SAMPLES + extra
         + longint'(entry[32*ANTENNAS+4*antenna +: 4]);
endfunction

task automatic start_iq(input int segment, input longint origin);
  iq_line = int'(segment_word(segment, 0));
  iq_stop = iq_line + int'(segment_word(segment, 1));
  iq_origin = origin;
  iq_slot = 0;
  iq_sent = 0;
  iq_on = 1;
endtask

task automatic start_grid(input int segment, input longint origin);
  grid_segment_first = int'(segment_word(segment, 2));
  for (int a = 0; a < ANTENNAS; a++) begin
    grid_line[a] = grid_segment_first;
    grid_slot[a] = 0;
    grid_extra[a] = 0;
  end
  grid_stop = grid_segment_first + int'(segment_word(segment, 3));
  grid_origin = origin;
  grid_sent = 0;
  grid_on = 1;
endtask

task automatic stop_inputs();
  iq_on = 0;
  grid_on = 0;
endtask

function automatic logic iq_done();
  return !iq_on || iq_line >= iq_stop;
endfunction

function automatic logic grid_done();
  return !grid_on || grid_line[0] >= grid_stop;
endfunction

// Output checking

logic gsm_checking = 0;
int gsm_pointer [ANTENNAS][8];
int gsm_end [ANTENNAS][8];
int gsm_skipped [ANTENNAS];
int gsm_matched [ANTENNAS];
int gsm_skip_first_frame = -1;
int gsm_skip_last_frame = -1;
int frame_matched [ANTENNAS][MAX_FRAMES];

logic beat_checking = 0;
logic beat_timing = 1;
int beat_segment = 0;
int beat_pointer = 0;
int beat_end = 0;
int beats_matched = 0;
int symbols_confirmed = 0;
logic symbol_clean = 1;

logic outputs_quiet = 0;
logic gsm_pending_allowed = 0;

// Recorded GSM samples, for runs without model vectors
localparam int MAX_RECORDED = 128;
logic gsm_recording = 0;
logic [31:0] recorded [ANTENNAS][8][MAX_RECORDED];
int recorded_count [ANTENNAS][8];

task automatic start_recording();
  for (int a = 0; a < ANTENNAS; a++)
    for (int c = 0; c < 8; c++) recorded_count[a][c] = 0;
  gsm_checking = 0;
  gsm_recording = 1;
endtask

task automatic check_gsm_segment(input int segment);
  int first;
  int count;
  logic [59:0] entry;
  first = int'(segment_word(segment, 4));
  count = int'(segment_word(segment, 5));
  for (int a = 0; a < ANTENNAS; a++) begin
    gsm_skipped[a] = 0;
    gsm_matched[a] = 0;
    for (int c = 0; c < 8; c++) begin
      gsm_pointer[a][c] = 0;
      gsm_end[a][c] = 0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) frame_matched[a][f] = 0;
  end
  for (int i = first + count - 1; i >= first; i--) begin
    entry = gsm_lines[i];
    gsm_pointer[entry[55:52]][entry[51:48]] = i;
    if (gsm_end[entry[55:52]][entry[51:48]] == 0) gsm_end[entry[55:52]][entry[51:48]] = i + 1;
  end
  gsm_skip_first_frame = -1;
  gsm_skip_last_frame = -1;
  gsm_checking = 1;
endtask

task automatic check_beat_segment(input int segment);
  beat_pointer = int'(segment_word(segment, 6));
  beat_end = beat_pointer + int'(segment_word(segment, 7));
  beats_matched = 0;
  symbols_confirmed = 0;
  symbol_clean = 1;
  beat_segment = segment;
  beat_checking = 1;
endtask

function automatic logic gsm_all_seen();
  for (int a = 0; a < ANTENNAS; a++)
    for (int c = 0; c < 8; c++)
      if (gsm_pointer[a][c] < gsm_end[a][c]) return 0;
  return 1;
endfunction

function automatic logic beats_all_seen();
  return beat_pointer >= beat_end;
endfunction

task automatic gsm_sample(input int antenna, input int carrier, input logic [31:0] data);
  logic [59:0] entry;
  int frame;
  if (gsm_recording && antenna < ANTENNAS && carrier < 8 && recorded_count[antenna][carrier] < MAX_RECORDED) begin
    recorded[antenna][carrier][recorded_count[antenna][carrier]] = data;
    recorded_count[antenna][carrier]++;
    return;
  end
  if (!gsm_checking) begin
    report_error($sformatf("GSM sample 0x%08h of antenna %0d carrier %0d while none is expected", data, antenna, carrier));
    return;
  end
  if (antenna >= ANTENNAS || carrier >= carriers || gsm_pointer[antenna][carrier] >= gsm_end[antenna][carrier]) begin
    report_error($sformatf("extra GSM sample 0x%08h of antenna %0d carrier %0d", data, antenna, carrier));
    return;
  end
  entry = gsm_lines[gsm_pointer[antenna][carrier]];
  while (entry[31:0] != data) begin
    frame = int'(entry[47:32]);
    if (frame < gsm_skip_first_frame || frame > gsm_skip_last_frame
        || gsm_pointer[antenna][carrier] + 1 >= gsm_end[antenna][carrier]) begin
      report_error($sformatf("GSM antenna %0d carrier %0d frame %0d: got 0x%08h, expected 0x%08h",
                             antenna, carrier, int'(gsm_lines[gsm_pointer[antenna][carrier]][47:32]), data,
                             gsm_lines[gsm_pointer[antenna][carrier]][31:0]));
      gsm_pointer[antenna][carrier]++;
      return;
    end
    gsm_skipped[antenna]++;
    gsm_pointer[antenna][carrier]++;
    entry = gsm_lines[gsm_pointer[antenna][carrier]];
  end
  frame = int'(entry[47:32]);
  if (frame < MAX_FRAMES) frame_matched[antenna][frame]++;
  gsm_matched[antenna]++;
  gsm_pointer[antenna][carrier]++;
endtask

// A beat seen at a rising edge was present in the cycle before it.
task automatic lte_beat(input logic [BEAT_DATA-1:0] data, input logic first, input logic last);
  logic [BEAT_WIDTH-1:0] entry;
  longint expected_cycle;
  if (!beat_checking || beat_pointer >= beat_end) begin
    report_error($sformatf("unexpected grid beat 0x%0h (first %0d, last %0d)", data, first, last));
    return;
  end
  entry = beat_lines[beat_pointer];
  if (entry[BEAT_DATA-1:0] != data || entry[BEAT_DATA+1] != first || entry[BEAT_DATA] != last) begin
    report_error($sformatf("grid beat %0d: got 0x%0h first %0d last %0d, expected 0x%0h first %0d last %0d",
                           beat_pointer - int'(segment_word(beat_segment, 6)), data, first, last,
                           entry[BEAT_DATA-1:0], entry[BEAT_DATA+1], entry[BEAT_DATA]));
    symbol_clean = 0;
  end
  if (entry[BEAT_DATA+40] && beat_timing) begin
    expected_cycle = grid_cycle[int'(entry[BEAT_DATA+16 +: 24])] + longint'(entry[BEAT_DATA+4 +: 12]);
    if (cycle - 1 != expected_cycle) begin
      report_error($sformatf("grid beat %0d left in cycle %0d, expected %0d (input line %0d in cycle %0d, latency %0d)",
                             beat_pointer - int'(segment_word(beat_segment, 6)), cycle - 1, expected_cycle,
                             int'(entry[BEAT_DATA+16 +: 24]), grid_cycle[int'(entry[BEAT_DATA+16 +: 24])],
                             int'(entry[BEAT_DATA+4 +: 12])));
      symbol_clean = 0;
    end
  end
  if (entry[BEAT_DATA]) begin
    if (symbol_clean) symbols_confirmed++;
    symbol_clean = 1;
  end
  beats_matched++;
  beat_pointer++;
endtask

// The pins follow the pacers 1 ns after the edge, as a register output would. Changed in the edge's
// own time step they would race the design's gated clocks, which rise a delta later. The delay sits
// on constant indices because Verilator takes the index of a delayed assignment too late.
logic [31:0] port_iq_data [ANTENNAS];
logic port_iq_valid [ANTENNAS];
logic [31:0] port_grid_data [ANTENNAS];
logic port_grid_valid [ANTENNAS];
logic port_grid_first [ANTENNAS];

for (genvar a = 0; a < ANTENNAS; a++) begin : g_pins
  assign #(DRIVE_DELAY) port_iq_data[a] = pin_iq_data[a];
  assign #(DRIVE_DELAY) port_iq_valid[a] = pin_iq_valid[a];
  assign #(DRIVE_DELAY) port_grid_data[a] = pin_grid_data[a];
  assign #(DRIVE_DELAY) port_grid_valid[a] = pin_grid_valid[a];
  assign #(DRIVE_DELAY) port_grid_first[a] = pin_grid_first[a];
end

// Pacers and monitors, all on one edge so that the cycle count is the same for both

always @(posedge clk) begin
  logic [IQ_WIDTH-1:0] iq_entry;
  logic [GRID_WIDTH-1:0] grid_entry;
  longint due;
  cycle = cycle + 1;
  if (cycle > watchdog_cycles) begin
    report_error($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
    finish_run();
  end

  // outputs
  sample_outputs();

  // I/Q
  for (int a = 0; a < ANTENNAS; a++) pin_iq_valid[a] <= 1'b0;
  if (iq_on && iq_line < iq_stop) begin
    due = iq_due(iq_line);
    iq_due_cycle = due;
    if (iq_hold) begin
      if (cycle >= due) iq_origin++;
    end else if (cycle >= due) begin
      iq_entry = iq_lines[iq_line];
      for (int a = 0; a < ANTENNAS; a++) begin
        pin_iq_valid[a] <= 1'b1;
        pin_iq_data[a] <= iq_entry[32*a +: 32];
      end
      iq_slot = iq_slot + longint'(iq_entry[IQ_WIDTH-5 -: 12]) + 1;
      iq_previous = cycle;
      iq_line++;
      iq_sent++;
    end
  end else if (iq_junk_left > 0 && cycle >= iq_junk_due) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      pin_iq_valid[a] <= 1'b1;
      pin_iq_data[a] <= 32'h8001_7FFF ^ 32'(a);
    end
    iq_junk_left--;
    iq_junk_due = cycle + 8;
  end else if (free_iq_left > 0 && cycle >= free_iq_due) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      pin_iq_valid[a] <= 1'b1;
      pin_iq_data[a] <= next_random();
    end
    free_iq_left--;
    free_iq_sent++;
    if (free_iq_spacing > 0) free_iq_due = cycle + free_iq_spacing;
    else free_iq_due = cycle + (free_iq_sent % 3 == 0 ? 7 : 8);
  end
  for (int a = 0; a < ANTENNAS; a++) begin
    if (manual_iq[a]) begin
      pin_iq_valid[a] <= 1'b1;
      pin_iq_data[a] <= manual_iq_data[a];
      manual_iq[a] = 1'b0;
    end
  end

  // grid
  for (int a = 0; a < ANTENNAS; a++) begin
    pin_grid_valid[a] <= 1'b0;
    pin_grid_first[a] <= 1'b0;
    if (grid_on && grid_line[a] < grid_stop) begin
      if (cycle >= grid_due(a, grid_line[a])) begin
        grid_entry = grid_lines[grid_line[a]];
        pin_grid_valid[a] <= 1'b1;
        pin_grid_first[a] <= grid_entry[36*ANTENNAS+16];
        pin_grid_data[a] <= grid_entry[32*a +: 32];
        grid_slot[a] = grid_slot[a] + longint'(grid_entry[36*ANTENNAS +: 12]) + 1;
        grid_extra[a] = grid_extra[a] + longint'(grid_entry[36*ANTENNAS+12 +: 4]);
        if (a == 0) begin
          grid_cycle[grid_line[a]] = cycle;
          grid_sent++;
        end
        grid_line[a]++;
      end
    end
    if (manual_grid[a]) begin
      pin_grid_valid[a] <= 1'b1;
      pin_grid_first[a] <= manual_grid_first[a];
      pin_grid_data[a] <= manual_grid_data[a];
      manual_grid[a] = 1'b0;
    end
  end
end

// Configuration common to both benches

task automatic configure(input int segment);
  logic [31:0] mask_low;
  logic [31:0] mask_high;
  for (int c = 0; c < carriers; c++) begin
    write_all(NCO_FREQ + 8'(4 * c), segment_word(segment, 12 + c));
    write_all(LMS_STEP + 8'(4 * c), segment_word(segment, 17 + c));
  end
  mask_low = segment_word(segment, 9);
  mask_high = segment_word(segment, 10);
  set_prb_mask(mask_low, mask_high, segment_word(segment, 11));
  write_all(CARRIER_EN, segment_word(segment, 8));
endtask

// Expected weights, and power where the bench has it, at the end of a segment
task automatic check_final(input int segment);
  logic [31:0] value;
  for (int a = 0; a < ANTENNAS; a++) begin
    for (int c = 0; c < carriers; c++) begin
      for (int j = 0; j < 4; j++) begin
        read_partition(a, LMS_WEIGHT + 8'(16 * c + 4 * j), value);
        check_value($sformatf("LMS_WEIGHT antenna %0d carrier %0d weight %0d", a, c, j), value,
                    final_word(segment, a, c, j));
      end
    end
  end
  if (segment_word(segment, 22) != 0) check_power(segment);
endtask

task automatic wait_segment(input int segment, input int limit);
  longint start;
  while (!(iq_done() && grid_done())) @(posedge clk);
  start = cycle;
  while (!(gsm_all_seen() && beats_all_seen())) begin
    @(posedge clk);
    if (cycle - start > limit) begin
      report_error($sformatf("segment %0d: outputs missing after %0d cycles (beats %0d of %0d, GSM samples per antenna %0d)",
                             segment, limit, beat_pointer - int'(segment_word(segment, 6)),
                             int'(segment_word(segment, 7)), gsm_matched[0]));
      return;
    end
  end
  wait_cycles(300);
  $display("segment %0d: %0d grid beats and %0d GSM samples (antenna 0) matched, %0d symbols whole",
           segment, beats_matched, gsm_matched[0], symbols_confirmed);
endtask

// Throughput over a steady-state window aligned with both pacers
task automatic report_figures(input int segment, input longint origin, input int warm_periods, input int window_periods);
  longint window_cycles;
  int first_frame;
  int last_frame;
  int samples;
  int lowest;
  int first_line;
  int last_line;
  int lines;
  int symbol;
  int line;
  real iq_figure;
  real grid_figure;
  window_cycles = longint'(window_periods) * IQ_PERIOD_CYCLES;
  first_frame = warm_periods * IQ_PERIOD_SAMPLES / FRAME_SAMPLES;
  last_frame = (warm_periods + window_periods) * IQ_PERIOD_SAMPLES / FRAME_SAMPLES;
  lowest = -1;
  for (int a = 0; a < ANTENNAS; a++) begin
    samples = 0;
    for (int f = first_frame; f < last_frame; f++)
      if (frame_matched[a][f] == carriers) samples += FRAME_SAMPLES;
    if (lowest < 0 || samples < lowest) lowest = samples;
  end
  first_line = warm_periods * (IQ_PERIOD_CYCLES / GRID_PERIOD_CYCLES) * GRID_PERIOD_SAMPLES;
  last_line = (warm_periods + window_periods) * (IQ_PERIOD_CYCLES / GRID_PERIOD_CYCLES) * GRID_PERIOD_SAMPLES;
  lines = 0;
  symbol = -1;
  line = int'(segment_word(segment, 2));
  for (int k = 0; k < last_line; k++) begin
    if (grid_lines[line + k][36*ANTENNAS+16]) symbol++;
    if (k >= first_line && symbol >= 0 && symbol < symbols_confirmed) lines++;
  end
  iq_figure = lowest > 0 ? real'(window_cycles) / real'(lowest) : 1.0e9;
  grid_figure = lines > 0 ? real'(window_cycles) / real'(lines) : 1.0e9;
  $display("window of %0d cycles from cycle %0d: %0d I/Q samples matched (worst antenna), %0d grid subcarriers in order",
           window_cycles, origin + longint'(warm_periods) * IQ_PERIOD_CYCLES, lowest, lines);
  $display("FIGURE iq_cycles_per_sample %0.4f", iq_figure);
  $display("FIGURE grid_cycles_per_sample %0.4f", grid_figure);
  if (iq_figure > 7.65) report_error($sformatf("I/Q throughput %0.4f cycles per sample is above 7.65", iq_figure));
  if (grid_figure > 14.0) report_error($sformatf("grid throughput %0.4f cycles per sample is above 14.0", grid_figure));
endtask

// Carrier restart right after its stop
// Carriers 0 to 2 share one configuration, so two that started in the same frame must agree in
// every frame that both run. Each try enables one carrier again against its stop samples, and
// another one, stopped a frame earlier so that its drain is over, well after them. The samples
// move a cycle earlier each try until carrier 1 stops, and then stay a cycle earlier while each
// carrier takes its turn. A first try that already stops it moves the sweep 5 cycles later.
int run_start [8][64];
int run_stop [8][64];
int run_count [8];

task automatic send_free_samples(input int upto);
  if (free_iq_due <= cycle) free_iq_due = cycle + 1;
  free_iq_left = upto - free_iq_sent;
  while (free_iq_left > 0) step_clk();
endtask

// Phase 31 of a frame and phase 0 of the next, the first after the delay
int stop_spacing = 7;

task automatic send_stop_samples(input int delay);
  free_iq_spacing = stop_spacing;
  free_iq_due = cycle + delay;
  free_iq_left = 2;
  while (free_iq_left > 0) step_clk();
  free_iq_spacing = 0;
endtask

// The sweep runs with the stop samples at the stated minimum spacing and again at CARRIERS + 1
// cycles, the closest that is taken. The closer pair leaves the drain after the stop the least time
// to cover the last sample's delay-line write.
task automatic restart_sweeps();
  stop_spacing = 7;
  restart_sweep();
  stop_spacing = carriers + 1;
  restart_sweep();
endtask

task automatic restart_sweep();
  logic [31:0] value;
  logic [31:0] reference [8][MAX_RECORDED];
  int frame;
  int delay;
  int stops;
  int tries;
  logic ran_on;
  int quick;
  int slow;
  int running;
  int group [8][MAX_RECORDED];
  logic present [8][MAX_RECORDED];
  int compared;
  int restarted_compared;

  restart_reset();
  start_recording();
  free_iq_sent = 0;
  for (int c = 0; c < 3; c++) begin
    write_all(NCO_FREQ + 8'(4 * c), 32'h0BAD_CAFE);
    write_all(LMS_STEP + 8'(4 * c), 32'd2);
    run_count[c] = 1;
    run_start[c][0] = 0;
  end
  write_all(CARRIER_EN, 32'h7);
  wait_cycles(100);

  frame = 1;
  delay = 8;
  stops = 0;
  tries = 0;
  ran_on = 0;
  while (stops < 4 && delay >= 0 && tries < 24) begin
    quick = (stops + 1) % 3;
    slow = (stops + 2) % 3;
    running = stops % 3;
    send_free_samples(32 * frame + 4);
    write_all(CARRIER_EN, (32'd1 << running) | (32'd1 << quick));
    send_free_samples(32 * frame + 36);
    write_all(CARRIER_EN, 32'd1 << running);
    send_free_samples(32 * frame + 63);

    wait_cycles(7);
    restart_enable((32'd1 << running) | (32'd1 << quick), delay);
    wait_cycles(20);
    frame += 2;

    read_partition(0, CARRIER_ST, value);
    if (value[2 * running +: 2] != 2'd3 || value[2 * slow +: 2] != 2'd0)
      report_error($sformatf("CARRIER_ST 0x%0h after the stop: carrier %0d not active or carrier %0d not off", value,
                             running, slow));
    run_stop[slow][run_count[slow] - 1] = frame - 1;
    run_start[slow][run_count[slow]] = frame + 1;
    run_count[slow]++;
    if (value[2 * quick +: 2] == 2'd3) begin
      $display("restart try %0d: delay %0d, carrier %0d ran on", tries, delay, quick);
      ran_on = 1;
      delay--;
    end else begin
      $display("restart try %0d: delay %0d, carrier %0d stopped", tries, delay, quick);
      run_stop[quick][run_count[quick] - 1] = frame;
      run_start[quick][run_count[quick]] = frame + 1;
      run_count[quick]++;
      if (!ran_on) begin
        delay += 5;
      end else begin
        if (stops == 0) delay--;
        stops++;
      end
    end
    write_all(CARRIER_EN, 32'h7);
    tries++;
    frame++;
  end
  if (stops < 4) report_error("the sweep did not stop every carrier with its enable right after the stop");

  // last frames, then the outputs
  send_free_samples(32 * frame + 32);
  frame++;
  wait_cycles(500);
  for (int c = 0; c < 3; c++) run_stop[c][run_count[c] - 1] = frame;

  // map each carrier's samples to frames and compare the carriers that started together
  for (int a = 0; a < ANTENNAS; a++) begin
    compared = 0;
    restarted_compared = 0;
    for (int c = 0; c < 3; c++) begin
      int sample;
      int expected_samples;
      sample = 0;
      expected_samples = 0;
      for (int f = 0; f < MAX_RECORDED; f++) present[c][f] = 0;
      for (int r = 0; r < run_count[c]; r++) begin
        for (int f = run_start[c][r]; f < run_stop[c][r]; f++) begin
          if (sample < recorded_count[a][c]) begin
            reference[c][f] = recorded[a][c][sample];
            group[c][f] = run_start[c][r];
            present[c][f] = 1;
          end
          sample++;
        end
        expected_samples = sample;
      end
      if (recorded_count[a][c] != expected_samples)
        report_error($sformatf("antenna %0d carrier %0d: %0d GSM samples, expected %0d", a, c,
                               recorded_count[a][c], expected_samples));
    end
    for (int f = 0; f < frame; f++) begin
      for (int c = 0; c < 3; c++) begin
        for (int other = c + 1; other < 3; other++) begin
          if (present[c][f] && present[other][f] && group[c][f] == group[other][f]) begin
            compared++;
            if (group[c][f] > 0) restarted_compared++;
            if (reference[c][f] != reference[other][f])
              report_error($sformatf("antenna %0d frame %0d: carrier %0d gave 0x%08h, carrier %0d 0x%08h, both started in frame %0d",
                                     a, f, c, reference[c][f], other, reference[other][f], group[c][f]));
          end
        end
      end
    end
    if (restarted_compared == 0) report_error($sformatf("antenna %0d: no restarted carriers were compared", a));
    if (a == 0) $display("restart sweep, stop samples %0d cycles apart: %0d frames, %0d pairs compared, %0d after a restart",
                         stop_spacing, frame, compared, restarted_compared);
  end
  gsm_recording = 0;
endtask
