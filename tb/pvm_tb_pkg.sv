`timescale 1ns/1ps

package pvm_tb_pkg;

  // register map
  localparam logic [13:0] ID             = 14'h000;
  localparam logic [13:0] INT_STATUS     = 14'h004;
  localparam logic [13:0] INT_ENABLE     = 14'h008;
  localparam logic [13:0] SLOT_STATUS    = 14'h00C;
  localparam logic [13:0] SLOT_RELEASE   = 14'h010;
  localparam logic [13:0] PEAK_LAG       = 14'h014;
  localparam logic [13:0] PEAK_MAG_LO    = 14'h018;
  localparam logic [13:0] PEAK_MAG_HI    = 14'h01C;
  localparam logic [13:0] PEAK_WINDOW    = 14'h020;
  localparam logic [13:0] STATS_CTRL     = 14'h040;
  localparam logic [13:0] CORR_CTRL      = 14'h044;
  localparam logic [13:0] CORR_CFG       = 14'h048;
  localparam logic [13:0] CORR_STATUS    = 14'h04C;
  localparam logic [13:0] FRAMES_CLOSED  = 14'h050;
  localparam logic [13:0] FRAMES_DROPPED = 14'h054;
  localparam logic [13:0] EVENTS_DROPPED = 14'h058;
  localparam logic [13:0] CORR_UPDATES   = 14'h05C;
  localparam logic [13:0] CORR_DROPPED   = 14'h060;
  localparam logic [13:0] FRAME_BUFFER   = 14'h1000;
  localparam logic [13:0] LAG_SUMS       = 14'h2000;

  // the block under test, pvm unless the bench is built for pvm_l8
`ifdef PVM_L8
  localparam string       BLOCK    = "pvm_l8";
  localparam int          LANES    = 8;
  localparam logic [31:0] ID_VALUE = 32'h50560400;
`else
  localparam string       BLOCK    = "pvm";
  localparam int          LANES    = 6;
  localparam logic [31:0] ID_VALUE = 32'h50564D01;
`endif

  localparam logic [31:0] STATS_CTRL_RESET  = 32'h00020000;
  localparam logic [31:0] CORR_CFG_RESET    = 32'h00FF0080;

  localparam int WINDOW_CYCLES   = 128;
  localparam int LAGS            = 128 * LANES;
  localparam int FRAME_WORDS     = 102;
  localparam int STATS_WORDS     = 96;
  localparam int UNDIVIDED       = 8;
  localparam int EVENT_CAPACITY  = 65536;
  localparam int WINDOW_CAPACITY = 16384;
  localparam int PAIR_CAPACITY   = 16384;

  localparam logic [87:0] EVENTS_END = '1;

  // stimulus generator
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] square_word(int cycle, int period);
    int window;
    window = cycle / WINDOW_CYCLES;
    if (((window / (period / 2)) % 2) == 0) begin
      return 32'h80808080;
    end
    return 32'h7F7F8080;
  endfunction

  function automatic int band_step(int band);
    if (band >= UNDIVIDED) begin
      return 1;
    end
    if (band == 7) begin
      return 128;
    end
    return 1 << (band + 1);
  endfunction

  // test case
  string   case_name;
  int      stim_mode;
  int      stim_seed;
  int      stim_windows;
  int      stim_delay;
  int      stim_period;
  int      stim_valid;

  logic [31:0] stim_words [6];
  logic [87:0] event_words [EVENT_CAPACITY];
  int          event_total;
  int          window_total;
  int          window_first  [WINDOW_CAPACITY];
  int          window_events [WINDOW_CAPACITY];
  bit          event_port    [EVENT_CAPACITY];
  byte         event_band    [EVENT_CAPACITY];
  int          event_sample  [EVENT_CAPACITY][3];

  // returns an empty string, or what is wrong with the case files
  function automatic string load_case(string name);
    string   folder;
    int      window;
    int      previous;
    logic [87:0] word;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 6; i++) begin
      stim_words[i] = '0;
    end
    for (int i = 0; i < EVENT_CAPACITY; i++) begin
      event_words[i] = '0;
    end
    $readmemh({folder, "stim.hex"}, stim_words);
    $readmemh({folder, "events.hex"}, event_words);

    stim_mode    = int'(stim_words[0]);
    stim_seed    = int'(stim_words[1]);
    stim_windows = int'(stim_words[2]);
    stim_delay   = int'(stim_words[3]);
    stim_period  = int'(stim_words[4]);
    stim_valid   = int'(stim_words[5]);
    if (stim_mode > 2 || stim_windows <= 0 || stim_windows > WINDOW_CAPACITY) begin
      return $sformatf("%sstim.hex is missing or out of range", folder);
    end
    if (stim_mode != 2 && stim_seed == 0) begin
      return $sformatf("%sstim.hex has a zero seed", folder);
    end
    if (stim_mode == 2 && (stim_period < 2 || stim_period % 2 != 0)) begin
      return $sformatf("%sstim.hex has an odd square period", folder);
    end

    for (int w = 0; w < WINDOW_CAPACITY; w++) begin
      window_first[w] = 0;
      window_events[w] = 0;
    end
    event_total = -1;
    previous = 0;
    for (int i = 0; i < EVENT_CAPACITY; i++) begin
      word = event_words[i];
      if (word === EVENTS_END) begin
        event_total = i;
        break;
      end
      window = int'(word[87:56]);
      if (window < previous || window >= stim_windows) begin
        return $sformatf("%sevents.hex line %0d: window %0d out of order", folder, i + 1, window);
      end
      if (word[55:52] > 1 || word[51:48] > UNDIVIDED) begin
        return $sformatf("%sevents.hex line %0d: bad port or band", folder, i + 1);
      end
      if (window_events[window] == 0) begin
        window_first[window] = i;
      end
      window_events[window]++;
      previous = window;
      event_port[i] = word[52];
      event_band[i] = byte'(word[51:48]);
      event_sample[i][0] = int'($signed(word[47:32]));
      event_sample[i][1] = int'($signed(word[31:16]));
      event_sample[i][2] = int'($signed(word[15:0]));
    end
    if (event_total < 0) begin
      return $sformatf("%sevents.hex has no end mark", folder);
    end
    window_total = stim_windows;
    for (int w = 0; w < window_total; w++) begin
      if (window_events[w] < 2) begin
        return $sformatf("%sevents.hex has no undivided samples in window %0d", folder, w);
      end
    end
    return "";
  endfunction

  function automatic bit find_sample(int window, int port, int band, int component, output int value);
    value = 0;
    if (window < 0 || window >= window_total) begin
      return 0;
    end
    for (int i = window_first[window]; i < window_first[window] + window_events[window]; i++) begin
      if (int'(event_port[i]) == port && int'(event_band[i]) == band) begin
        value = event_sample[i][component];
        return 1;
      end
    end
    return 0;
  endfunction

  // statistics frame
  longint frame_expected [FRAME_WORDS];

  function automatic string expect_frame(int number, int first, int length);
    int     counts [2][8];
    bit     written [STATS_WORDS];
    longint terms [6];
    int     s1;
    int     s2;
    int     s3;
    int     base;

    if (first < 0 || first + length > window_total) begin
      return $sformatf("frame of windows %0d to %0d is outside case %s (%0d windows)",
                       first, first + length - 1, case_name, window_total);
    end
    for (int a = 0; a < STATS_WORDS; a++) begin
      written[a] = 0;
      frame_expected[a] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 8; k++) begin
        counts[p][k] = 0;
      end
    end

    for (int w = first; w < first + length; w++) begin
      for (int i = window_first[w]; i < window_first[w] + window_events[w]; i++) begin
        if (event_band[i] < UNDIVIDED) begin
          s1 = event_sample[i][0];
          s2 = event_sample[i][1];
          s3 = event_sample[i][2];
          terms[0] = longint'(s1 * s1);
          terms[1] = longint'(s2 * s2);
          terms[2] = longint'(s3 * s3);
          terms[3] = longint'(s1 * s2);
          terms[4] = longint'(s1 * s3);
          terms[5] = longint'(s2 * s3);
          base = 48 * int'(event_port[i]) + 6 * int'(event_band[i]);
          for (int t = 0; t < 6; t++) begin
            frame_expected[base + t] = written[base + t] ? frame_expected[base + t] + terms[t] : terms[t];
            written[base + t] = 1;
          end
          counts[event_port[i]][event_band[i]]++;
        end
      end
    end

    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < 2; h++) begin
        frame_expected[96 + 2 * p + h] = 0;
        for (int k = 0; k < 4; k++) begin
          frame_expected[96 + 2 * p + h] |= longint'(counts[p][4 * h + k] & 16'hFFFF) << (16 * k);
        end
      end
    end
    frame_expected[100] = {first[31:0], number[31:0]};
    frame_expected[101] = longint'(length & 16'hFFFF);
    return "";
  endfunction

  function automatic string frame_word_name(int index);
    string terms [6] = '{"E11", "E22", "E33", "C12", "C13", "C23"};
    if (index < STATS_WORDS) begin
      return $sformatf("port %s band %0d %s", index / 48 == 0 ? "A" : "B", (index % 48) / 6, terms[index % 6]);
    end
    if (index < 100) begin
      return $sformatf("event counts of port %s bands %0d to %0d",
                       (index - 96) / 2 == 0 ? "A" : "B", 4 * (index % 2), 4 * (index % 2) + 3);
    end
    return index == 100 ? "frame number and first window" : "window count";
  endfunction

  // single correlator frames worked out by the model for this block, each a header, the peak
  // lag, the peak magnitude and every lag sum
  localparam int          MODEL_FRAMES      = 8;
  localparam int          MODEL_FRAME_WORDS = LAGS + 3;
  localparam logic [63:0] MODEL_END         = '1;

  logic [63:0] model_words [MODEL_FRAMES * MODEL_FRAME_WORDS + 1];
  int          model_frames;

  function automatic string load_model_frames(string name);
    string path;
    path = {"tests/cases/", name, "/", BLOCK, "/frames.hex"};
    for (int i = 0; i < $size(model_words); i++) begin
      model_words[i] = MODEL_END;
    end
    $readmemh(path, model_words);
    model_frames = -1;
    for (int f = 0; f <= MODEL_FRAMES; f++) begin
      if (model_words[f * MODEL_FRAME_WORDS] === MODEL_END) begin
        model_frames = f;
        break;
      end
    end
    if (model_frames <= 0) begin
      return $sformatf("%s holds no frame or no end mark", path);
    end
    return "";
  endfunction

  function automatic int model_first_window(int frame);
    return int'(model_words[frame * MODEL_FRAME_WORDS][63:32]);
  endfunction

  function automatic int model_pairs(int frame);
    return int'(model_words[frame * MODEL_FRAME_WORDS][31:16]);
  endfunction

  function automatic int model_band(int frame);
    return int'(model_words[frame * MODEL_FRAME_WORDS][15:8]);
  endfunction

  function automatic int model_component(int frame);
    return int'(model_words[frame * MODEL_FRAME_WORDS][7:0]);
  endfunction

  function automatic int model_peak_lag(int frame);
    return int'(model_words[frame * MODEL_FRAME_WORDS + 1]);
  endfunction

  function automatic longint model_peak_magnitude(int frame);
    return longint'(model_words[frame * MODEL_FRAME_WORDS + 2]);
  endfunction

  // 40-bit two's complement in the file
  function automatic longint model_lag_sum(int frame, int lag);
    logic [63:0] word;
    word = model_words[frame * MODEL_FRAME_WORDS + 3 + lag];
    return longint'({{24{word[39]}}, word[39:0]});
  endfunction

  // correlation of one session
  int     corr_band;
  int     corr_component;
  int     corr_start;
  int     corr_step;
  int     pair_total;
  longint pair_a [PAIR_CAPACITY];
  longint pair_b [PAIR_CAPACITY];
  longint lag_expected [LAGS];
  int     peak_lag_expected;
  longint peak_magnitude_expected;

  // the register fields as the correlator takes them
  function automatic string set_correlation(int band, int component, int start);
    int a;
    int b;

    corr_band = band > UNDIVIDED ? UNDIVIDED : band;
    corr_component = component == 3 ? 0 : component;
    corr_step = band_step(corr_band);
    corr_start = start;
    if (start < 0 || start % corr_step != 0) begin
      return $sformatf("first pair window %0d carries no band %0d sample", start, corr_band);
    end
    pair_total = 0;
    for (int w = start; w < window_total && pair_total < PAIR_CAPACITY; w += corr_step) begin
      if (!find_sample(w, 0, corr_band, corr_component, a) || !find_sample(w, 1, corr_band, corr_component, b)) begin
        return $sformatf("case %s has no band %0d pair in window %0d", case_name, corr_band, w);
      end
      pair_a[pair_total] = longint'(a);
      pair_b[pair_total] = longint'(b);
      pair_total++;
    end
    return "";
  endfunction

  function automatic string expect_correlation(int first_window, int length);
    int     first;
    longint sum;
    longint magnitude;

    if (first_window < corr_start || (first_window - corr_start) % corr_step != 0) begin
      return $sformatf("window %0d is no pair of the correlation that started at window %0d", first_window, corr_start);
    end
    first = (first_window - corr_start) / corr_step;
    if (first % length != 0) begin
      return $sformatf("window %0d is pair %0d, not the first pair of a %0d-pair frame", first_window, first, length);
    end
    if (first + length > pair_total) begin
      return $sformatf("frame at window %0d runs past case %s", first_window, case_name);
    end
    peak_lag_expected = 0;
    peak_magnitude_expected = -1;
    for (int lag = 0; lag < LAGS; lag++) begin
      sum = 0;
      for (int n = first; n < first + length; n++) begin
        if (n >= lag) begin
          sum += pair_a[n] * pair_b[n - lag];
        end
      end
      lag_expected[lag] = sum;
      magnitude = sum < 0 ? -sum : sum;
      if (magnitude > peak_magnitude_expected) begin
        peak_magnitude_expected = magnitude;
        peak_lag_expected = lag;
      end
    end
    return "";
  endfunction

endpackage
