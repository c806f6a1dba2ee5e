// Lane datapath reference model

package dfe_reference_pkg;

  // Datapath timing, kept here alone. The values are copied from the
  // specification, not imported from the RTL, so that the bench checks the
  // design against the document.
  localparam int BLOCK_SYMBOLS = 32;
  localparam int OUTPUT_LATENCY = 42;
  localparam int FIR_LAG = 10;
  localparam int FEEDBACK_LAG = 4;
  localparam int PHASE_LAG = 6;
  localparam int FIR_TAPS = 12;
  localparam int ALL_TAPS = 16;

  // The FIR step is subtracted: the error is soft minus decision and the FIR
  // sits ahead of it, so adding the step makes the taps diverge.
  localparam int FIR_UPDATE_SIGN = -1;

  int sine_table[65];

  // clamps the model has reached, for the tests that aim at them
  localparam int CLAMP_FIR_OUTPUT = 0;
  localparam int CLAMP_FIR_UPDATE = 1;
  localparam int CLAMP_MONITOR = 2;
  int clamp_high[3];
  int clamp_low[3];

  // derotation angles the model has used, per polarization
  bit angle_used[2][256];

  function automatic void count_clamp(int kind, longint value, longint high, longint low);
    if (value > high) clamp_high[kind]++;
    if (value < low) clamp_low[kind]++;
  endfunction

  // fill the quarter-wave table once
  function automatic void build_sine_table();
    real pi;
    pi = 3.14159265358979323846;
    for (int k = 0; k <= 64; k++) begin
      sine_table[k] = int'($floor(2047.0 * $sin(2.0 * pi * k / 256.0) + 0.5));
    end
  endfunction

  function automatic int sine(int index);
    int quadrant;
    int k;
    quadrant = (index >> 6) & 3;
    k = index & 63;
    case (quadrant)
      0: return sine_table[k];
      1: return sine_table[64 - k];
      2: return -sine_table[k];
      default: return -sine_table[64 - k];
    endcase
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int sign_of(longint value);
    return (value >= 0) ? 1 : -1;
  endfunction

  function automatic int signed6(logic [5:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic int signed16(logic [15:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic int slice_level(longint value);
    if (value >= 2048) return 3;
    if (value >= 0) return 1;
    if (value >= -2048) return -1;
    return -3;
  endfunction

  function automatic int limit4095(int value);
    int magnitude;
    count_clamp(CLAMP_MONITOR, value, 4095, -4095);
    magnitude = (value < 0) ? -value : value;
    return (magnitude > 4095) ? 4095 : magnitude;
  endfunction

  // one pending tap-group update
  class tap_update;
    longint visible_cycle;
    int delta_re[ALL_TAPS];
    int delta_im[ALL_TAPS];
  endclass

  // context state with its pending updates
  class context_state;
    int tap_re[ALL_TAPS];
    int tap_im[ALL_TAPS];
    int phase[2];
    int tail_re[2];
    int tail_im[2];
    int decision_re[2][2];
    int decision_im[2][2];
    tap_update fir_pending[$];
    tap_update feedback_pending[$];
    tap_update phase_pending[$];
    int monitor_sum;

    function context_state copy();
      context_state other;
      other = new();
      other.tap_re = tap_re;
      other.tap_im = tap_im;
      other.phase = phase;
      other.tail_re = tail_re;
      other.tail_im = tail_im;
      other.decision_re = decision_re;
      other.decision_im = decision_im;
      other.fir_pending = fir_pending;
      other.feedback_pending = feedback_pending;
      other.phase_pending = phase_pending;
      other.monitor_sum = monitor_sum;
      return other;
    endfunction

    // restart from presets with cleared history
    function void restart(logic [63:0] presets[8]);
      for (int word = 0; word < 8; word++) begin
        for (int half = 0; half < 2; half++) begin
          logic [31:0] packed_tap;
          packed_tap = presets[word][32*half +: 32];
          tap_re[2*word + half] = signed16(packed_tap[15:0]);
          tap_im[2*word + half] = signed16(packed_tap[31:16]);
        end
      end
      for (int pol = 0; pol < 2; pol++) begin
        phase[pol] = 0;
        tail_re[pol] = 0;
        tail_im[pol] = 0;
        for (int age = 0; age < 2; age++) begin
          decision_re[pol][age] = 1;
          decision_im[pol][age] = 1;
        end
      end
      fir_pending.delete();
      feedback_pending.delete();
      phase_pending.delete();
    endfunction

    // apply every update that is visible at this cycle
    function void apply_visible(longint cycle);
      while (fir_pending.size() > 0 && fir_pending[0].visible_cycle <= cycle) begin
        for (int i = 0; i < FIR_TAPS; i++) begin
          count_clamp(CLAMP_FIR_UPDATE, longint'(tap_re[i]) + fir_pending[0].delta_re[i], 32767, -32768);
          count_clamp(CLAMP_FIR_UPDATE, longint'(tap_im[i]) + fir_pending[0].delta_im[i], 32767, -32768);
          tap_re[i] = saturate16(longint'(tap_re[i]) + fir_pending[0].delta_re[i]);
          tap_im[i] = saturate16(longint'(tap_im[i]) + fir_pending[0].delta_im[i]);
        end
        void'(fir_pending.pop_front());
      end
      while (feedback_pending.size() > 0 && feedback_pending[0].visible_cycle <= cycle) begin
        for (int i = FIR_TAPS; i < ALL_TAPS; i++) begin
          tap_re[i] = saturate16(longint'(tap_re[i]) + feedback_pending[0].delta_re[i]);
          tap_im[i] = saturate16(longint'(tap_im[i]) + feedback_pending[0].delta_im[i]);
        end
        void'(feedback_pending.pop_front());
      end
      while (phase_pending.size() > 0 && phase_pending[0].visible_cycle <= cycle) begin
        for (int pol = 0; pol < 2; pol++) begin
          phase[pol] = (phase[pol] + phase_pending[0].delta_re[pol]) & 16'hffff;
        end
        void'(phase_pending.pop_front());
      end
    endfunction

    // process one symbol read in the given cycle and return its soft word
    function logic [63:0] process(longint cycle, logic [47:0] sample, int fir_step, int feedback_step, int phase_step);
      int input_re[2][3];
      int input_im[2][3];
      int rotation_cos[2];
      int rotation_sin[2];
      int error_re[2];
      int error_im[2];
      int level_re[2];
      int level_im[2];
      int soft_re[2];
      int soft_im[2];
      logic [63:0] soft_word;
      tap_update fir_update;
      tap_update feedback_update;
      tap_update phase_update;

      apply_visible(cycle);

      // unpack samples, newest first
      for (int pol = 0; pol < 2; pol++) begin
        logic [23:0] half;
        half = sample[24*pol +: 24];
        input_re[pol][0] = signed6(half[17:12]);
        input_im[pol][0] = signed6(half[23:18]);
        input_re[pol][1] = signed6(half[5:0]);
        input_im[pol][1] = signed6(half[11:6]);
        input_re[pol][2] = tail_re[pol];
        input_im[pol][2] = tail_im[pol];
      end

      for (int pol = 0; pol < 2; pol++) begin
        longint sum_re;
        longint sum_im;
        longint rotated_re;
        longint rotated_im;
        longint feedback_re;
        longint feedback_im;
        int fir_re;
        int fir_im;
        int derotated_re;
        int derotated_im;
        int angle;

        // butterfly FIR
        sum_re = 0;
        sum_im = 0;
        for (int source = 0; source < 2; source++) begin
          for (int k = 0; k < 3; k++) begin
            int tap;
            tap = 3 * (2 * pol + source) + k;
            sum_re += longint'(tap_re[tap]) * input_re[source][k] - longint'(tap_im[tap]) * input_im[source][k];
            sum_im += longint'(tap_re[tap]) * input_im[source][k] + longint'(tap_im[tap]) * input_re[source][k];
          end
        end
        count_clamp(CLAMP_FIR_OUTPUT, (sum_re + 64) >>> 7, 32767, -32768);
        count_clamp(CLAMP_FIR_OUTPUT, (sum_im + 64) >>> 7, 32767, -32768);
        fir_re = saturate16((sum_re + 64) >>> 7);
        fir_im = saturate16((sum_im + 64) >>> 7);

        // derotate
        angle = (phase[pol] >> 8) & 255;
        angle_used[pol][angle] = 1;
        rotation_sin[pol] = sine(angle);
        rotation_cos[pol] = sine((angle + 64) & 255);
        rotated_re = longint'(fir_re) * rotation_cos[pol] + longint'(fir_im) * rotation_sin[pol];
        rotated_im = longint'(fir_im) * rotation_cos[pol] - longint'(fir_re) * rotation_sin[pol];
        derotated_re = saturate16((rotated_re + 1024) >>> 11);
        derotated_im = saturate16((rotated_im + 1024) >>> 11);

        // feedback and slice
        feedback_re = derotated_re;
        feedback_im = derotated_im;
        for (int age = 0; age < 2; age++) begin
          int tap;
          tap = 12 + 2 * pol + age;
          feedback_re -= longint'(tap_re[tap]) * decision_re[pol][age] - longint'(tap_im[tap]) * decision_im[pol][age];
          feedback_im -= longint'(tap_re[tap]) * decision_im[pol][age] + longint'(tap_im[tap]) * decision_re[pol][age];
        end
        soft_re[pol] = saturate16(feedback_re);
        soft_im[pol] = saturate16(feedback_im);
        level_re[pol] = slice_level(feedback_re);
        level_im[pol] = slice_level(feedback_im);
        error_re[pol] = saturate16(longint'(soft_re[pol]) - 1024 * level_re[pol]);
        error_im[pol] = saturate16(longint'(soft_im[pol]) - 1024 * level_im[pol]);
        monitor_sum += limit4095(error_re[pol]) + limit4095(error_im[pol]);
      end

      // feedback tap updates
      if (feedback_step != 0) begin
        feedback_update = new();
        feedback_update.visible_cycle = cycle + FEEDBACK_LAG;
        for (int pol = 0; pol < 2; pol++) begin
          int sign_re;
          int sign_im;
          sign_re = sign_of(error_re[pol]);
          sign_im = sign_of(error_im[pol]);
          for (int age = 0; age < 2; age++) begin
            int tap;
            tap = 12 + 2 * pol + age;
            feedback_update.delta_re[tap] = (sign_re * decision_re[pol][age] + sign_im * decision_im[pol][age]) <<< (feedback_step - 1);
            feedback_update.delta_im[tap] = (sign_im * decision_re[pol][age] - sign_re * decision_im[pol][age]) <<< (feedback_step - 1);
          end
        end
        feedback_pending.push_back(feedback_update);
      end

      // phase updates
      if (phase_step != 0) begin
        phase_update = new();
        phase_update.visible_cycle = cycle + PHASE_LAG;
        for (int pol = 0; pol < 2; pol++) begin
          longint detector;
          detector = longint'(soft_im[pol]) * level_re[pol] - longint'(soft_re[pol]) * level_im[pol];
          if (detector > 0) phase_update.delta_re[pol] = phase_step;
          else if (detector < 0) phase_update.delta_re[pol] = -phase_step;
          else phase_update.delta_re[pol] = 0;
        end
        phase_pending.push_back(phase_update);
      end

      // FIR tap updates from the error rotated back
      if (fir_step != 0) begin
        fir_update = new();
        fir_update.visible_cycle = cycle + FIR_LAG;
        for (int pol = 0; pol < 2; pol++) begin
          longint back_re;
          longint back_im;
          int sign_re;
          int sign_im;
          back_re = longint'(error_re[pol]) * rotation_cos[pol] - longint'(error_im[pol]) * rotation_sin[pol];
          back_im = longint'(error_im[pol]) * rotation_cos[pol] + longint'(error_re[pol]) * rotation_sin[pol];
          sign_re = sign_of(back_re);
          sign_im = sign_of(back_im);
          for (int source = 0; source < 2; source++) begin
            for (int k = 0; k < 3; k++) begin
              int tap;
              tap = 3 * (2 * pol + source) + k;
              fir_update.delta_re[tap] = FIR_UPDATE_SIGN * ((sign_re * input_re[source][k] + sign_im * input_im[source][k]) <<< (fir_step - 1));
              fir_update.delta_im[tap] = FIR_UPDATE_SIGN * ((sign_im * input_re[source][k] - sign_re * input_im[source][k]) <<< (fir_step - 1));
            end
          end
        end
        fir_pending.push_back(fir_update);
      end

      // shift history
      for (int pol = 0; pol < 2; pol++) begin
        tail_re[pol] = input_re[pol][0];
        tail_im[pol] = input_im[pol][0];
        decision_re[pol][1] = decision_re[pol][0];
        decision_im[pol][1] = decision_im[pol][0];
        decision_re[pol][0] = level_re[pol];
        decision_im[pol][0] = level_im[pol];
      end

      // pack soft word
      soft_word[15:0] = 16'(soft_re[0]);
      soft_word[31:16] = 16'(soft_im[0]);
      soft_word[47:32] = 16'(soft_re[1]);
      soft_word[63:48] = 16'(soft_im[1]);
      return soft_word;
    endfunction
  endclass

endpackage
