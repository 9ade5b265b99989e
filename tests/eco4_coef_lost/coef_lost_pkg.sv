// Coefficient word lost in a link reset

`timescale 1ns / 1ps

package coef_lost_pkg;

  import cpri_dfr_model_pkg::*;
  import cpri_dfr_tb_pkg::*;

  localparam int COEF_LOST_BIT = 7;

  // Offsets count from the edge that samples a COEF_HI control word's second
  // cycle. A read in that place returns its word after the third edge from
  // there, so a write has been executed when a reset starts at offset 4.
  localparam int EXECUTED_OFFSET = 4;

  // Position of a case's COEF_HI in its hyperframe, late enough that the
  // reset ends just before the next K28.5
  localparam int CASE_POSITION = 250;

  typedef struct {
    int phase;
    bit [63:0] word;
    logic [63:0] old_word[2];
    longint second_edge;
    int packet;
    bit written;
    longint written_edge;
    real written_time;
  } coef_word_t;

  class coef_lost_bench extends cpri_dfr_bench;

    // COEF_LOST may stay 1 this many link cycles after a word's memory write,
    // while its acknowledge crosses back to the control unit
    int ack_bound = 6;

    // Reset from this offset finds a word executed and not yet acknowledged
    int outstanding_offset = 8;

    int reset_cycles = 10;
    bit short_run = 0;
    bit expect_wrong_word = 0;

    // coefficient memories as the top copies them, with the time of each change
    logic [63:0] ram_word[2][PHASES];
    real ram_time[2][PHASES];
    longint ram_edge[2][PHASES];

    // case state
    bit phases_loaded = 0;
    bit keep_unloaded = 0;
    bit stale_mark = 0;
    int status_offset = 1000;
    coef_word_t words[$];
    logic [63:0] snapshot[2][PHASES];
    real reset_time = 0.0;
    int next_phase = 5;
    string problems[$];
    int cases = 0;
    int cases_failed = 0;
    string failed_names[$];

    // sweep record, one entry per offset
    int sweep_offsets[$];
    bit sweep_set[$];
    bit sweep_written[$];
    real sweep_lag[$];

    function new(virtual cpri_dfr_if vif);
      super.new(vif);
    endfunction

    // Take one memory word from the top
    function void probe(int lane, int phase, logic [63:0] value, real rise_time);
      if (value !== ram_word[lane][phase]) begin
        ram_word[lane][phase] = value;
        ram_time[lane][phase] = rise_time;
        ram_edge[lane][phase] = lnk_edges;
      end
    endfunction

    // Signed offset with its sign, and text padded to a column
    function string signed_text(longint value);
      return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
    endfunction

    function string padded(string text, int width);
      string result;
      result = text;
      while (result.len() < width)
        result = {result, " "};
      return result;
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    // Case bookkeeping

    function void begin_case();
      problems.delete();
      words.delete();
      snapshot = ram_word;
    endfunction

    function void end_case(string name, string outcome);
      string verdict;
      cases++;
      verdict = (problems.size() == 0) ? "PASS" : "FAIL";
      $display("CASE %3d %s %s %s", cases, padded(name, 22), padded(outcome, 60), verdict);
      foreach (problems[i])
        $display("  FAIL %s: %s", name, problems[i]);
      if (problems.size() > 0) begin
        cases_failed++;
        failed_names.push_back(name);
      end
    endfunction

    // Link frames and resets

    // First frame at CASE_POSITION whose COEF_LO frame is still ahead
    function longint case_frame();
      longint frame;
      frame = HF_FRAMES * last_hf + CASE_POSITION;
      while (frame - 2 <= next_frame)
        frame += HF_FRAMES;
      return frame;
    endfunction

    // Queue COEF_LO and then the COEF_HI of each word in consecutive control
    // words at the end of a hyperframe. Every COEF_HI takes the one COEF_LO,
    // as the model does.
    task place_words(int count, output longint frame);
      bit [31:0] low;
      bit [63:0] word;
      coef_word_t entry;
      if (!phases_loaded && !keep_unloaded)
        reload_phases();
      wait_queue_empty();
      frame = case_frame();
      while (lnk_edges < frame_edge(frame - 1) - 20)
        @(negedge vif.lnk_clk);
      if (packet_queue.size() != 0 || next_frame != frame - 1)
        fail($sformatf("frame %0d is not free for the case's COEF_LO", frame - 1));
      low = random32();
      for (int i = 0; i < count; i++) begin
        entry.phase = next_phase;
        next_phase = (next_phase + 23) % PHASES;
        word = {random32(), low};
        while (word === ram_word[0][entry.phase] || word === ram_word[1][entry.phase])
          word[63:32] = random32();
        entry.word = word;
        entry.old_word[0] = ram_word[0][entry.phase];
        entry.old_word[1] = ram_word[1][entry.phase];
        entry.second_edge = frame_edge(frame + i) + 1;
        entry.written = 0;
        entry.written_edge = -1;
        entry.written_time = 0.0;
        words.push_back(entry);
      end
      reg_write(16'(REG_COEF + 2 * words[0].phase), low);
      foreach (words[i])
        words[i].packet = send_packet(PKT_WRITE, 16'(REG_COEF + 2 * words[i].phase + 1), words[i].word[63:32], 0);
    endtask

    // Assert the link reset so that the given edge is the first to see it
    task link_reset_from(longint first_edge);
      while (lnk_edges < first_edge - 1)
        @(negedge vif.lnk_clk);
      #1;
      vif.lnk_rst_n = 0;
      reset_time = $realtime;
      regs.reset_link();
    endtask

    task link_release(output longint release_edge);
      repeat (reset_cycles)
        @(negedge vif.lnk_clk);
      #1;
      vif.lnk_rst_n = 1;
      release_edge = lnk_edges;
    endtask

    // Wait for the lock on the second K28.5 that the aligner takes after a release
    task relock(longint release_edge, int count);
      longint k28_edge;
      k28_edge = hf_edge[last_hf];
      while (k28_edge < release_edge + 3)
        k28_edge += HF_CYCLES;
      while (lock_count == count && lnk_edges < k28_edge + 2 * HF_CYCLES)
        @(negedge vif.lnk_clk);
      if (lock_count == count) begin
        fail("the aligner did not lock again after the link reset");
        finish_cases();
      end
      if (lock_edge < k28_edge + HF_CYCLES || lock_edge > k28_edge + HF_CYCLES + 16)
        fail($sformatf("locked after link edge %0d, expected within 16 cycles of the K28.5 at %0d", lock_edge,
                       k28_edge + HF_CYCLES));
    endtask

    // Put K28.5 into another lane during a link reset by sending a few bytes
    // more, as a relocked SerDes can
    task move_lane(int lane);
      link_byte_t entry;
      int count;
      count = (lane - k28_lane + 8) % 8;
      for (int i = 0; i < count; i++) begin
        entry.value = 8'(random32());
        entry.k = 0;
        entry.hf_start = 0;
        entry.cw_end = 0;
        entry.frame_end = 0;
        entry.packet = -1;
        entry.frame = -1;
        byte_queue.push_front(entry);
      end
      k28_lane = lane;
    endtask

    task local_pulse(int length);
      #1;
      vif.loc_rst_n = 0;
      loc_cycles(length);
      #1;
      vif.loc_rst_n = 1;
    endtask

    task read_sticky(output bit [31:0] data);
      reg_read(REG_STICKY, data);
    endtask

    // Read STICKY, hold it to a value, and report a mismatch as a problem
    task expect_sticky_value(bit [31:0] value, string when);
      bit [31:0] data;
      read_sticky(data);
      if (data[COEF_LOST_BIT] != value[COEF_LOST_BIT])
        problem($sformatf("COEF_LOST is %b %s, expected %b (STICKY %h)", data[COEF_LOST_BIT], when,
                          value[COEF_LOST_BIT], data));
      else if (data != value)
        problem($sformatf("STICKY reads %h %s, expected %h", data, when, value));
    endtask

    // Clear every bit and check that STICKY reads 0 afterwards
    task clear_sticky();
      reg_write(REG_STICKY, 32'hFF);
      expect_sticky_value(0, "after writing FF");
    endtask

    // Read LOCAL_STATUS bit 18, which shows every phase written since the last local reset
    task read_loaded(output bit loaded);
      bit [31:0] data;
      reg_read(REG_LOCAL_STATUS, data);
      loaded = data[18];
    endtask

    task expect_loaded(bit expected, string when);
      bit loaded;
      read_loaded(loaded);
      if (loaded != expected)
        problem($sformatf("LOCAL_STATUS bit 18 is %b %s, expected %b", loaded, when, expected));
    endtask

    // Write every phase again after a local reset, so that bit 18 is 1 for the
    // next case, whose other phases are then held to the new words
    task reload_phases();
      load_coefficients(0);
      wait_queue_empty();
      lnk_cycles(200);
      expect_loaded(1, "after all 64 phases were written again");
      phases_loaded = 1;
      snapshot = ram_word;
    endtask

    // Memory checks

    // Find each word in both lanes; a phase that holds neither word is damaged
    function void find_words();
      foreach (words[i]) begin
        int p;
        bit [63:0] expected;
        bit kept;
        p = words[i].phase;
        expected = words[i].word;
        if (expect_wrong_word)
          expected[0] = ~expected[0];
        words[i].written = (ram_word[0][p] === expected) && (ram_word[1][p] === expected);
        kept = (ram_word[0][p] === words[i].old_word[0]) && (ram_word[1][p] === words[i].old_word[1]);
        if (words[i].written) begin
          words[i].written_time = (ram_time[0][p] > ram_time[1][p]) ? ram_time[0][p] : ram_time[1][p];
          words[i].written_edge = (ram_edge[0][p] > ram_edge[1][p]) ? ram_edge[0][p] : ram_edge[1][p];
        end
        else if (!kept)
          problem($sformatf("phase %0d holds neither its old nor its new word: lane 0 %h, lane 1 %h, new %h",
                            p, ram_word[0][p], ram_word[1][p], expected));
      end
    endfunction

    // Every other phase keeps its word through a link reset
    function void check_other_phases();
      int changed;
      changed = 0;
      for (int p = 0; p < PHASES; p++) begin
        bit own;
        own = 0;
        foreach (words[i])
          if (words[i].phase == p)
            own = 1;
        if (!own && (ram_word[0][p] !== snapshot[0][p] || ram_word[1][p] !== snapshot[1][p]))
          changed++;
      end
      if (changed > 0)
        problem($sformatf("%0d phases outside the case changed their word", changed));
    endfunction

    // Outcome of the words against COEF_LOST. Offsets count from the edge that
    // samples the first COEF_HI's second control word cycle; the lag is the
    // time in link cycles from a word's memory write to the reset.
    function string judge_words(int offset, bit lost_flag, bit loaded, output bit must_set, output bit may_set,
                                output real lag_max);
      string text;
      must_set = 0;
      may_set = 0;
      lag_max = -1.0;
      text = "";
      foreach (words[i]) begin
        int own_offset;
        real lag;
        own_offset = offset - BF_CYCLES * i;
        if (i > 0)
          text = {text, ", "};
        if (words[i].written) begin
          lag = (reset_time - words[i].written_time) / lnk_period_ns;
          text = {text, $sformatf("word %0d written at %s, %0.1f %s the reset", i + 1,
                                  signed_text(words[i].written_edge - words[i].second_edge), (lag < 0.0) ? -lag : lag,
                                  (lag < 0.0) ? "after" : "before")};
          if (own_offset <= 0)
            problem($sformatf("word %0d written, but the reset came before its control word's second cycle", i + 1));
          if (lag <= 0.0)
            must_set = 1;
          else if (lag <= ack_bound) begin
            may_set = 1;
            if (lag > lag_max)
              lag_max = lag;
          end
        end
        else if (own_offset <= 0)
          text = {text, $sformatf("word %0d not executed", i + 1)};
        else begin
          text = {text, $sformatf("word %0d lost", i + 1)};
          if (own_offset >= EXECUTED_OFFSET)
            must_set = 1;
          else
            may_set = 1;
        end
      end
      if (words.size() == 2 && words[1].written && !words[0].written && offset >= EXECUTED_OFFSET)
        problem("the second word was written and the first was lost");
      if (words.size() == 2 && words[0].written && words[1].written && words[1].written_time <= words[0].written_time)
        problem("the second word reached the memories before the first");
      if (must_set && !lost_flag && loaded)
        problem("COEF_LOST is 0 and LOCAL_STATUS bit 18 is 1, but the reset began while a word was outstanding");
      if (!must_set && !may_set && lost_flag)
        problem("COEF_LOST is 1, but no word was outstanding when the reset began");
      may_set = may_set || must_set;
      return text;
    endfunction

    // Cases

    // A link reset from a given offset to the first COEF_HI's second cycle
    task sweep_case(string sweep, int offset, int count);
      longint frame;
      longint release_edge;
      bit [31:0] sticky;
      bit must_set;
      bit may_set;
      real lag;
      string text;
      int locks;
      begin_case();
      place_words(count, frame);
      locks = lock_count;
      link_reset_from(words[0].second_edge + offset);
      link_release(release_edge);
      relock(release_edge, locks);
      foreach (words[i])
        if (packets[words[i].packet].frame != frame + i)
          fail($sformatf("COEF_HI %0d went out in frame %0d, not %0d", i + 1, packets[words[i].packet].frame,
                         frame + i));
      find_words();
      check_other_phases();
      expect_loaded(phases_loaded, "after a link reset alone");
      read_sticky(sticky);
      if ((sticky & ~32'(1 << COEF_LOST_BIT)) != 0)
        problem($sformatf("STICKY reads %h, expected no bit but COEF_LOST", sticky));
      text = judge_words(offset, sticky[COEF_LOST_BIT], phases_loaded, must_set, may_set, lag);
      sweep_offsets.push_back(offset);
      sweep_set.push_back(sticky[COEF_LOST_BIT]);
      sweep_written.push_back(words[words.size() - 1].written || words[0].written);
      sweep_lag.push_back(lag);
      clear_sticky();
      end_case($sformatf("%s %s", sweep, signed_text(offset)), $sformatf("%s, COEF_LOST %0d", text, sticky[COEF_LOST_BIT]));
    endtask

    // Two words executed while the local side is held in reset, so that the
    // second waits behind the first once the local reset ends. The offset
    // counts from the edge near which the local reset is released; from 0
    // down, the link reset begins while the local reset is still asserted.
    // A link reset soon after the release can come before the control unit
    // has taken the local side's first status since the local reset, which
    // sets nothing, so a lost word may leave COEF_LOST clear there, with bit
    // 18 at 0. Once the bit was seen set at an offset, it must be set from
    // three offsets later on, where that status came earlier still.
    task waiting_case(int offset);
      longint frame;
      longint release_edge;
      longint local_edge;
      real local_time;
      bit [31:0] sticky;
      bit must_set;
      bit may_set;
      bit loaded;
      real lag;
      string text;
      int locks;
      begin_case();
      place_words(2, frame);
      #1;
      vif.loc_rst_n = 0;
      phases_loaded = 0;
      local_edge = words[1].second_edge + 8;
      locks = lock_count;
      if (offset <= 0)
        link_reset_from(local_edge + offset);
      while (lnk_edges < local_edge - 1)
        @(negedge vif.lnk_clk);
      #1;
      vif.loc_rst_n = 1;
      local_time = $realtime;
      if (offset > 0)
        link_reset_from(local_edge + offset);
      link_release(release_edge);
      relock(release_edge, locks);
      find_words();
      read_loaded(loaded);
      if (loaded)
        problem("LOCAL_STATUS bit 18 is 1 after a local reset");
      read_sticky(sticky);
      if ((sticky & ~32'((1 << COEF_LOST_BIT) | (1 << STICKY_LOCAL_RESET_SEEN))) != 0)
        problem($sformatf("STICKY reads %h, expected no bit but COEF_LOST and LOCAL_RESET_SEEN", sticky));
      if (reset_time < local_time) begin
        text = "both resets";
        if (sticky[COEF_LOST_BIT])
          problem("COEF_LOST is 1 after both resets");
      end
      else begin
        text = $sformatf("link reset %0.1f after the local reset, %s", (reset_time - local_time) / lnk_period_ns,
                         judge_words(BF_CYCLES + EXECUTED_OFFSET, sticky[COEF_LOST_BIT], loaded, must_set, may_set,
                                     lag));
        if (sticky[COEF_LOST_BIT] && offset < status_offset)
          status_offset = offset;
        if (!sticky[COEF_LOST_BIT] && must_set && offset >= status_offset + 3)
          problem($sformatf("COEF_LOST is 0, but it was set by a reset at %s, closer to the local reset",
                            signed_text(status_offset)));
      end
      sweep_offsets.push_back(offset);
      sweep_set.push_back(sticky[COEF_LOST_BIT]);
      sweep_written.push_back(words[0].written || words[1].written);
      sweep_lag.push_back(lag);
      clear_sticky();
      end_case($sformatf("waiting %s", signed_text(offset)), $sformatf("%s, COEF_LOST %0d", text,
               sticky[COEF_LOST_BIT]));
    endtask

    // Report the offsets at which COEF_LOST was 1, and those with the word written
    function void report_sweep(string sweep);
      int first_set;
      int last_set;
      int first_written;
      int window;
      real lag_max;
      string set_text;
      first_set = 1000;
      last_set = -1000;
      first_written = 1000;
      window = 0;
      lag_max = 0.0;
      foreach (sweep_offsets[i]) begin
        if (sweep_set[i] && sweep_offsets[i] < first_set)
          first_set = sweep_offsets[i];
        if (sweep_set[i] && sweep_offsets[i] > last_set)
          last_set = sweep_offsets[i];
        if (sweep_written[i] && sweep_offsets[i] < first_written)
          first_written = sweep_offsets[i];
        if (sweep_set[i] && sweep_written[i]) begin
          window++;
          if (sweep_lag[i] > lag_max)
            lag_max = sweep_lag[i];
        end
      end
      if (last_set < first_set)
        set_text = "COEF_LOST never 1";
      else
        set_text = $sformatf("COEF_LOST 1 from %s to %s", signed_text(first_set), signed_text(last_set));
      $display("SWEEP %s: %0d offsets from %s to %s, %s, a word written from %s, written with COEF_LOST 1 at %0d offsets (up to %0.1f cycles after the write)",
               sweep, sweep_offsets.size(), signed_text(sweep_offsets[0]),
               signed_text(sweep_offsets[sweep_offsets.size() - 1]), set_text, signed_text(first_written), window,
               lag_max);
      sweep_offsets.delete();
      sweep_set.delete();
      sweep_written.delete();
      sweep_lag.delete();
    endfunction

    task sweep(string name, int first, int last, int stride, int count);
      for (int offset = first; offset <= last; offset += stride)
        sweep_case(name, offset, count);
      report_sweep(name);
    endtask

    task waiting_sweep(int first, int last, int stride);
      status_offset = 1000;
      keep_unloaded = 1;
      for (int offset = first; offset <= last; offset += stride)
        waiting_case(offset);
      keep_unloaded = 0;
      report_sweep("waiting");
    endtask

    // STICKY right after power-up
    task power_up_case();
      begin_case();
      expect_sticky_value(0, "after power-up");
      end_case("power_up", "STICKY 0 after the first lock");
    endtask

    // A link reset with no coefficient transfer
    task idle_reset_case(string name, int lane = -1);
      longint release_edge;
      longint frame;
      int locks;
      begin_case();
      if (!phases_loaded)
        reload_phases();
      wait_queue_empty();
      frame = case_frame();
      while (lnk_edges < frame_edge(frame) - 1)
        @(negedge vif.lnk_clk);
      locks = lock_count;
      link_reset_from(lnk_edges + 1);
      if (lane >= 0)
        move_lane(lane);
      link_release(release_edge);
      relock(release_edge, locks);
      check_other_phases();
      expect_sticky_value(0, "after an idle link reset");
      clear_sticky();
      end_case(name, (lane >= 0) ? $sformatf("no transfer at the reset, K28.5 into lane %0d", lane) :
               "no transfer at the reset");
    endtask

    // A word certainly outstanding at a link reset
    task lost_word_reset(output longint release_edge, output int locks);
      longint frame;
      place_words(1, frame);
      locks = lock_count;
      link_reset_from(words[0].second_edge + outstanding_offset);
      link_release(release_edge);
    endtask

    // Bit 7 clears only by its own bit
    task clear_case();
      longint release_edge;
      int locks;
      begin_case();
      lost_word_reset(release_edge, locks);
      relock(release_edge, locks);
      find_words();
      expect_sticky_value(32'h80, "after the reset");
      reg_write(REG_STICKY, 32'h7F);
      expect_sticky_value(32'h80, "after writing 7F");
      reg_write(REG_STICKY, 32'h80);
      expect_sticky_value(32'h00, "after writing 80");
      end_case("clear", $sformatf("reset at %s, 7F keeps bit 7, 80 clears it", signed_text(outstanding_offset)));
    endtask

    // A second link reset before the re-lock, some cycles after the first release
    task second_reset_case(string name, int gap, bit clear);
      longint release_edge;
      int locks;
      begin_case();
      lost_word_reset(release_edge, locks);
      repeat (gap)
        @(negedge vif.lnk_clk);
      link_reset_from(lnk_edges + 1);
      link_release(release_edge);
      relock(release_edge, locks);
      find_words();
      expect_sticky_value(32'h80, "after the second reset");
      if (clear)
        clear_sticky();
      end_case(name, $sformatf("second reset %0d cycles after the first release", gap));
    endtask

    // A link reset while the bit is set, then one after it was cleared
    task kept_until_cleared_case();
      longint release_edge;
      longint frame;
      int locks;
      begin_case();
      expect_sticky_value(32'h80, "before the reset");
      wait_queue_empty();
      frame = case_frame();
      locks = lock_count;
      link_reset_from(frame_edge(frame) + 1);
      link_release(release_edge);
      relock(release_edge, locks);
      check_other_phases();
      expect_sticky_value(32'h80, "after a reset with the bit set");
      clear_sticky();
      end_case("kept_until_cleared", "idle link reset with COEF_LOST set");
      idle_reset_case("forgotten_after_clear");
    endtask

    // A local reset once the bit is set, after the re-lock
    task local_after_set_case();
      longint release_edge;
      int locks;
      begin_case();
      lost_word_reset(release_edge, locks);
      relock(release_edge, locks);
      expect_sticky_value(32'h80, "after the re-lock");
      @(negedge vif.loc_clk);
      local_pulse(16);
      phases_loaded = 0;
      lnk_cycles(400);
      expect_sticky_value(32'h84, "after a local reset");
      expect_loaded(0, "after a local reset");
      clear_sticky();
      end_case("local_after_set", "local reset after the re-lock");
    endtask

    // A local reset before the re-lock, after the control unit has confirmed its load
    task local_during_relock_case();
      longint release_edge;
      int locks;
      begin_case();
      lost_word_reset(release_edge, locks);
      lnk_cycles(300);
      @(negedge vif.loc_clk);
      local_pulse(16);
      phases_loaded = 0;
      relock(release_edge, locks);
      expect_sticky_value(32'h84, "after the re-lock");
      expect_loaded(0, "after a local reset");
      clear_sticky();
      end_case("local_during_relock", "local reset 300 cycles after the link reset");
    endtask

    // A local reset alone during a transfer; the word is sent again
    task local_alone_case(int offset);
      longint frame;
      begin_case();
      place_words(1, frame);
      while (lnk_edges < words[0].second_edge + offset - 1)
        @(negedge vif.lnk_clk);
      local_pulse(16);
      phases_loaded = 0;
      lnk_cycles(400);
      find_words();
      if (!words[0].written)
        problem("the word is not in both memories after the local reset");
      expect_sticky_value(32'h04, "after a local reset alone");
      expect_loaded(0, "after a local reset");
      clear_sticky();
      end_case($sformatf("local_alone %s", signed_text(offset)), words[0].written ? "word written after the local reset" :
               "word missing after the local reset");
    endtask

    // Both resets together during a transfer
    task both_resets_case();
      longint frame;
      longint release_edge;
      int locks;
      begin_case();
      place_words(1, frame);
      locks = lock_count;
      link_reset_from(words[0].second_edge + outstanding_offset);
      vif.loc_rst_n = 0;
      phases_loaded = 0;
      link_release(release_edge);
      @(negedge vif.loc_clk);
      #1;
      vif.loc_rst_n = 1;
      relock(release_edge, locks);
      expect_sticky_value(32'h00, "after both resets");
      expect_loaded(0, "after both resets");
      clear_sticky();
      end_case("both_resets", $sformatf("both resets from %s", signed_text(outstanding_offset)));
    endtask

    // A local reset from the link reset's release, before any status can arrive
    task local_at_release_case();
      longint release_edge;
      int locks;
      begin_case();
      lost_word_reset(release_edge, locks);
      local_pulse(16);
      phases_loaded = 0;
      relock(release_edge, locks);
      expect_sticky_value(32'h00, "after the re-lock");
      expect_loaded(0, "after a local reset");
      clear_sticky();
      end_case("local_at_release", "local reset from the link reset's release");
    endtask

    // A mark that power-up leaves set must drop at the first status, which is
    // the first since the local reset, so a link reset after it sets nothing.
    // The local side stays in reset past the lock, and two register writes
    // leave a second transfer under way at that status.
    task stale_mark_case(int gap);
      longint release_edge;
      int locks;
      int id;
      begin_case();
      locks = lock_count;
      link_reset_from(lnk_edges + 1);
      vif.loc_rst_n = 0;
      phases_loaded = 0;
      stale_mark = 1;
      link_release(release_edge);
      relock(release_edge, locks);
      void'(send_packet(PKT_WRITE, 16'(REG_CARRIER_ENABLE), 32'hFF, 0));
      id = send_packet(PKT_WRITE, 16'(REG_CARRIER_ENABLE + 1), 32'h0, 0);
      wait_sent(id);
      lnk_cycles(20);
      @(negedge vif.loc_clk);
      #1;
      vif.loc_rst_n = 1;
      lnk_cycles(gap);
      locks = lock_count;
      link_reset_from(lnk_edges + 1);
      link_release(release_edge);
      relock(release_edge, locks);
      expect_sticky_value(32'h00, $sformatf("after a link reset %0d cycles after the local release", gap));
      expect_loaded(0, "after both resets");
      clear_sticky();
      end_case("stale_mark", $sformatf("mark set at power-up, link reset %0d cycles after the local release",
                                       gap));
    endtask

    // Start and finish

    task power_up();
      k28_lane = 3;
      reset_both();
      lnk_cycles(8);
      stream_request = 1;
      wait_hyperframe(1);
      wait_lock(hf_edge[1], lock_count);
      check_id();
      power_up_case();
      reload_phases();
    endtask

    function void finish_cases();
      int failures;
      $display("SUMMARY %0d cases, %0d passed, %0d failed, %0d bench errors", cases, cases - cases_failed,
               cases_failed, errors);
      if (failed_names.size() > 0) begin
        string list;
        list = failed_names[0];
        for (int i = 1; i < failed_names.size(); i++)
          list = {list, ", ", failed_names[i]};
        $display("FAILED CASES %s", list);
      end
      failures = cases_failed + errors;
      finished = 1;
      if (failures == 0 && cases > 0) begin
        $display("BENCH PASS");
        $finish;
      end
      else begin
        $display("BENCH FAIL %0d failed cases and %0d bench errors", cases_failed, errors);
        $fatal(1, "bench failed");
      end
    endfunction

    task run_cases();
      test_name = "coef_lost";
      short_run = $test$plusargs("short");
      expect_wrong_word = $test$plusargs("expect_wrong_word");
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("ack_bound=%d", ack_bound));
      rng = rng ^ {seed, ~seed};
      repeat (8)
        void'(random32());
      for (int c = 0; c < CARRIERS; c++)
        for (int i = 0; i < HISTORY; i++)
          hist_tag[c][i] = -1;
      regs = new(0, 0);
      enable_versions.push_back('{64'hFF, -1, 0});
      lnk_period_ns = period_ns * 1.000003;
      watchdog_ns = short_run ? 12.0e6 : 60.0e6;
      note($sformatf("run coef_lost%s, seed %0d, COEF_LOST may stay up to %0d cycles after a word's write",
                     short_run ? " (short)" : "", seed, ack_bound));
      fork
        link_edge_count();
        local_edge_count();
        link_side();
        local_side();
      join_none
      fork
        begin
          #(watchdog_ns);
          fail("watchdog: the run did not finish in time");
          finish_cases();
        end
      join_none

      power_up();
      idle_reset_case("idle_reset");
      if (short_run) begin
        sweep("one_word", -3, 39, 3, 1);
        sweep("two_words", -3, 69, 6, 2);
        waiting_sweep(-3, 37, 4);
        local_alone_case(6);
        local_alone_case(14);
      end
      else begin
        sweep("one_word", -4, 40, 1, 1);
        sweep("two_words", -4, 72, 1, 2);
        waiting_sweep(-4, 40, 1);
        for (int offset = 2; offset <= 22; offset += 4)
          local_alone_case(offset);
        idle_reset_case("idle_reset_lane_0", 0);
        sweep("one_word_lane_0", -4, 40, 1, 1);
      end
      clear_case();
      second_reset_case("second_reset_late", 300, 1);
      second_reset_case("second_reset_early", 2, 0);
      kept_until_cleared_case();
      local_after_set_case();
      local_during_relock_case();
      both_resets_case();
      local_at_release_case();
`ifdef STALE_MARK
      for (int gap = 0; gap <= 40; gap += short_run ? 4 : 1)
        stale_mark_case(gap);
`endif
      idle_reset_case("idle_reset_last");
      finish_cases();
    endtask

  endclass

endpackage
