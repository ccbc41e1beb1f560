`timescale 1ns/1ps
package dcr_tb_pkg;

  import dcr_ref_model::*;

  // REPORTING
  int error_count = 0;
  int error_limit = 12;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // RANDOM HELPERS
  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [255:0] random_256();
    logic [255:0] value;
    for (int k = 0; k < 8; k++) value[32 * k +: 32] = $urandom;
    return value;
  endfunction

  // DATA STYLES
  localparam int STYLE_RANDOM   = 0;
  localparam int STYLE_ALPHABET = 1;
  localparam int STYLE_ZERO     = 2;
  localparam int STYLE_PERIODIC = 3;
  localparam int STYLE_TEXT     = 4;

  // One chunk as the chunker and the hash engine will send it.
  class chunk_plan;
    logic [7:0]   data[];
    int unsigned  length;
    logic [255:0] fingerprint;
    int           fp_delay;     // cycles from the first beat to the fingerprint
    int           idle_before;  // idle ingest cycles ahead of the first beat
    bit           pad_zero;     // bytes past the length are zero rather than random
  endclass

  // Methods live in a class so that the simulator does not copy them into every caller.
  class stimulus;
    logic [255:0] pool[$];
    int           lanes = 8;

    function void fill(chunk_plan plan, int style, int parameter_value);
      logic [7:0] block[];
      logic [7:0] vocabulary[16][];
      int offset;
      int position;
      int word;
      plan.data = new[plan.length];
      case (style)
        STYLE_ZERO: foreach (plan.data[i]) plan.data[i] = 8'h00;
        STYLE_ALPHABET: begin
          offset = random_range(0, 255);
          foreach (plan.data[i]) plan.data[i] = 8'(offset + ($urandom % parameter_value));
        end
        STYLE_PERIODIC: begin
          block = new[parameter_value];
          foreach (block[i]) block[i] = 8'($urandom);
          foreach (plan.data[i]) plan.data[i] = block[i % parameter_value];
        end
        STYLE_TEXT: begin
          // Words from a small vocabulary between random bytes, so that both near and far matches occur.
          for (int w = 0; w < 16; w++) begin
            vocabulary[w] = new[random_range(3, 9)];
            for (int i = 0; i < vocabulary[w].size(); i++) vocabulary[w][i] = 8'(97 + ($urandom % 26));
          end
          position = 0;
          while (position < int'(plan.length)) begin
            if (chance(parameter_value)) begin
              word = int'($urandom % 16);
              for (int i = 0; i < vocabulary[word].size(); i++)
                if (position + i < int'(plan.length)) plan.data[position + i] = vocabulary[word][i];
              position += vocabulary[word].size();
            end else begin
              plan.data[position] = 8'($urandom);
              position++;
            end
          end
        end
        default: foreach (plan.data[i]) plan.data[i] = 8'($urandom);
      endcase
    endfunction

    function chunk_plan chunk(int unsigned length, int style, int parameter_value, logic [255:0] fingerprint,
                              int fp_delay);
      chunk_plan plan;
      plan = new;
      plan.length = length;
      plan.fingerprint = fingerprint;
      plan.fp_delay = fp_delay;
      fill(plan, style, parameter_value);
      return plan;
    endfunction

    // Bytes from a few values that start on a histogram word: one word for up to 4 values, two for 8.
    function chunk_plan word_chunk(int unsigned length, int symbols, logic [255:0] fingerprint, int fp_delay);
      chunk_plan plan;
      int base;
      plan = chunk(length, STYLE_ZERO, 0, fingerprint, fp_delay);
      base = 4 * random_range(0, 63);
      foreach (plan.data[i]) plan.data[i] = 8'(base + $urandom % symbols);
      return plan;
    endfunction

    function logic [255:0] fresh_fingerprint();
      logic [255:0] value;
      do value = random_256(); while (value[127:64] == '0);
      return value;
    endfunction

    // Warm-up fingerprints, each in a sketch slot of its own so that none evicts another.
    function logic [255:0] slotted_fingerprint(int number);
      logic [255:0] value;
      int way;
      value = fresh_fingerprint();
      way = number % 4;
      value[33:32] = 2'(way);
      value[8 * way +: 8] = 8'(number / 4);
      return value;
    endfunction

    function logic [255:0] pick_fingerprint(int repeat_percent);
      logic [255:0] value;
      if (pool.size() > 0 && chance(repeat_percent)) return pool[$urandom % pool.size()];
      value = fresh_fingerprint();
      pool.push_back(value);
      return value;
    endfunction

    function chunk_plan mixed_chunk(int repeat_percent);
      int unsigned length;
      int style;
      case ($urandom % 6)
        0: length = 1 + $urandom % 96;
        1: length = 2048;
        2: length = 32 * random_range(2, 70);
        default: length = 2048 + $urandom % 2100;
      endcase
      style = int'($urandom % 5);
      return chunk(length, style, style == STYLE_ALPHABET ? random_range(2, 64) :
                                  style == STYLE_PERIODIC ? random_range(5, 300) : random_range(20, 90),
                   pick_fingerprint(repeat_percent), random_range(0, 80));
    endfunction

    // Far slots or near lane windows that a chunk of this length has, whatever its data.
    function int windows_of(int unsigned length, bit far);
      int beats;
      int bytes;
      int lane;
      int count;
      beats = beats_of(length);
      count = 0;
      for (int beat = 0; beat < beats; beat++) begin
        bytes = beat == beats - 1 ? end_beat_bytes(length) : BEAT_BYTES;
        for (int k = 0; k < (far ? FAR_SLOTS : lanes); k++) begin
          lane = far ? (4 * beat + k) % lanes : k;
          if ((lane_byte_pos(lane, lanes, beat) & ~3) + 3 < bytes) count++;
        end
      end
      return count;
    endfunction

    // Random data with one planted match in each of some beats, so that density x windows = 256 x count + excess
    // for the density returned. An excess of 0 puts the chunk on the boundary of the density test (dense), and a
    // small one just past it (not dense). A far match copies slot t's window of the beat before, which is the last
    // write to table t, and a near match copies four bytes from the last 128.
    function chunk_plan density_chunk(bit far, int excess, output int unsigned density);
      chunk_plan plan;
      chunk_figures_t figures;
      router_model scratch;
      int unsigned length;
      int windows;
      int planted;
      int beats;
      int picked[$];
      int beat;
      int slot;
      int source;
      int target;
      density = 0;
      for (int attempt = 0; attempt < 400; attempt++) begin
        length = random_range(24 * BEAT_BYTES, 100 * BEAT_BYTES);
        windows = windows_of(length, far);
        beats = beats_of(length);
        planted = 0;
        for (int value = 1; value <= 48 && planted == 0; value++) begin
          if ((value * windows - excess) % 256 == 0 && value * windows - excess >= 256 &&
              (value * windows - excess) / 256 <= beats - 2) begin
            density = value;
            planted = (value * windows - excess) / 256;
          end
        end
        if (planted == 0) continue;

        plan = chunk(length, STYLE_RANDOM, 0, fresh_fingerprint(), 0);
        picked.delete();
        for (int b = 1; b <= beats - 2; b++) picked.push_back(b);
        picked.shuffle();
        picked = picked[0:planted - 1];
        picked.sort();
        foreach (picked[i]) begin
          beat = picked[i];
          if (far) begin
            slot = random_range(0, FAR_SLOTS - 1);
            source = BEAT_BYTES * (beat - 1) + (lane_byte_pos((4 * (beat - 1) + slot) % lanes, lanes, beat - 1) & ~3);
            target = BEAT_BYTES * beat + (lane_byte_pos((4 * beat + slot) % lanes, lanes, beat) & ~3);
          end else begin
            target = BEAT_BYTES * beat + (lane_byte_pos(random_range(0, lanes - 1), lanes, beat) & ~3);
            source = BEAT_BYTES * beat - random_range(4, NEAR_SPAN);
          end
          for (int i = 0; i < 4; i++) plan.data[target + i] = plan.data[source + i];
        end

        scratch = new(lanes);
        figures = scratch.add_chunk(plan.data, length);
        if (far ? figures.far_count == planted && figures.far_windows == windows
                : figures.near_count == planted && figures.near_windows == windows) return plan;
      end
      report_error($sformatf("bench: no chunk puts the %s density %0d past its boundary", far ? "far" : "near", excess));
      return plan;
    endfunction

    // A 2 KiB chunk whose class differs between two threshold sets.
    function chunk_plan sensitive_chunk(int symbols, thresholds_t first, thresholds_t second);
      chunk_plan plan;
      chunk_figures_t figures;
      router_model scratch;
      for (int attempt = 0; attempt < 20; attempt++) begin
        plan = chunk(2048, STYLE_ALPHABET, symbols, pick_fingerprint(0), 0);
        scratch = new(lanes);
        figures = scratch.add_chunk(plan.data, 2048);
        if (rules::chunk_class(figures, first) != rules::chunk_class(figures, second)) return plan;
      end
      report_error($sformatf("bench: no %0d-symbol chunk tells the threshold sets apart", symbols));
      return plan;
    endfunction
  endclass

endpackage
