// ============================================================================
// rdc_tb_case_pkg.sv
// Test case vectors for the Allerion-RDC testbench
// ============================================================================

`timescale 1ns/1ps

package rdc_tb_case_pkg;

  // --------------------------------------------------------------------------
  // Sizes from the specification
  // --------------------------------------------------------------------------

  localparam int SECTOR_PAIRS  = 18432;
  localparam int FILL_WORDS    = 1152;
  localparam int PREROLL_PAIRS = 602;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic        sos;
    logic [35:0] data;
  } sample_t;

  typedef struct packed {
    logic        first;
    logic [63:0] data;
  } word_t;

  typedef struct packed {
    logic       sos;
    logic [1:0] bits;
    logic [7:0] rel;
  } decision_t;

  typedef struct packed {
    logic [15:0] address;
    logic [31:0] data;
  } write_t;

  // One decision that changes when the update of pair source is used one
  // pair early (late 0) or one pair late (late 1) instead of from pair effect
  typedef struct {
    int        source;
    int        effect;
    bit        late;
    int        decision;
    decision_t value;
  } update_t;

  // --------------------------------------------------------------------------
  // One case directory
  // --------------------------------------------------------------------------

  class rdc_case;

    string       name;
    string       directory;
    string       problem;
    string       meta [string];
    write_t      writes [$];
    sample_t     samples [$];
    word_t       words [$];
    decision_t   decisions [$];
    decision_t   decisions_la12 [$];
    decision_t   decisions_la14 [$];
    update_t     updates [$];
    logic [1:0]  written [$];
    bit          has_la;

    // Derived by scan_sectors
    int          sos_line [$];
    int          detected_line [$];
    bit          sos_error;

    function new(string case_name);
      name      = case_name;
      directory = {"tests/cases/", case_name};
      problem   = "";
      has_la    = 0;
      sos_error = 0;
    endfunction

    // Non-empty lines that are not comments
    function automatic bit read_lines(string file_name, ref string lines [$]);
      int    fd;
      string line;
      string path;

      path = {directory, "/", file_name};
      fd   = $fopen(path, "r");
      if (fd == 0) begin
        problem = {"cannot open ", path};
        return 0;
      end
      while (!$feof(fd)) begin
        line = "";
        if ($fgets(line, fd) == 0) break;
        line = strip(line);
        if (line.len() == 0) continue;
        if (line[0] == "#") continue;
        lines.push_back(line);
      end
      $fclose(fd);
      return 1;
    endfunction

    static function automatic string strip(string text);
      int first;
      int last;

      first = 0;
      last  = text.len() - 1;
      while (first <= last && is_space(text[first])) first++;
      while (last >= first && is_space(text[last])) last--;
      if (last < first) return "";
      return text.substr(first, last);
    endfunction

    static function automatic bit is_space(byte character);
      return character == " " || character == "\t" || character == "\n" || character == "\r";
    endfunction

    function automatic bit load_decisions(string file_name, ref decision_t target [$]);
      string       lines [$];
      logic        sos;
      logic [3:0]  bits;
      logic [7:0]  rel;
      decision_t   record;

      if (!read_lines(file_name, lines)) return 0;
      foreach (lines[i]) begin
        if ($sscanf(lines[i], "%h %h %h", sos, bits, rel) != 3) begin
          problem = $sformatf("%s line %0d unreadable: %s", file_name, i, lines[i]);
          return 0;
        end
        record.sos  = sos;
        record.bits = bits[1:0];
        record.rel  = rel;
        target.push_back(record);
      end
      return 1;
    endfunction

    // Load every file of the case
    function automatic bit load(bit need_la);
      string       lines [$];
      string       key;
      string       value;
      int          split;
      logic [15:0] address;
      logic [31:0] data32;
      logic        valid;
      logic        sos;
      logic        first;
      logic [35:0] data36;
      logic [63:0] data64;

      // Metadata
      if (!read_lines("meta.txt", lines)) return 0;
      foreach (lines[i]) begin
        split = 0;
        while (split < lines[i].len() && !is_space(lines[i][split])) split++;
        key = lines[i].substr(0, split - 1);
        if (split < lines[i].len()) value = strip(lines[i].substr(split, lines[i].len() - 1));
        else value = "";
        meta[key] = value;
      end

      // Register writes
      lines.delete();
      if (!read_lines("config.txt", lines)) return 0;
      foreach (lines[i]) begin
        if ($sscanf(lines[i], "%h %h", address, data32) != 2) begin
          problem = $sformatf("config.txt line %0d unreadable: %s", i, lines[i]);
          return 0;
        end
        writes.push_back('{address: address, data: data32});
      end

      // Sample stream
      lines.delete();
      if (!read_lines("samples.txt", lines)) return 0;
      foreach (lines[i]) begin
        if ($sscanf(lines[i], "%h %h %h", valid, sos, data36) != 3) begin
          problem = $sformatf("samples.txt line %0d unreadable: %s", i, lines[i]);
          return 0;
        end
        samples.push_back('{valid: valid, sos: sos, data: data36});
      end

      // History stream
      lines.delete();
      if (!read_lines("history.txt", lines)) return 0;
      foreach (lines[i]) begin
        if ($sscanf(lines[i], "%h %h", first, data64) != 2) begin
          problem = $sformatf("history.txt line %0d unreadable: %s", i, lines[i]);
          return 0;
        end
        words.push_back('{first: first, data: data64});
      end

      // Expected decisions
      if (!load_decisions("decisions.txt", decisions)) return 0;
      if (need_la) begin
        if (!load_decisions("decisions_la12.txt", decisions_la12)) return 0;
        if (!load_decisions("decisions_la14.txt", decisions_la14)) return 0;
        if (decisions_la12.size() != decisions.size() || decisions_la14.size() != decisions.size()) begin
          problem = "decision streams of the three loop delays differ in length";
          return 0;
        end
        has_la = 1;
      end

      // Offset updates seen at the decision port, in decision order
      lines.delete();
      if (!read_lines("updates.txt", lines)) return 0;
      foreach (lines[i]) begin
        int          source;
        int          effect;
        int          side;
        int          decision;
        logic        update_sos;
        logic [3:0]  update_bits;
        logic [7:0]  update_rel;
        update_t     update;

        if ($sscanf(lines[i], "%h %h %h %h %h %h %h", source, effect, side, decision, update_sos, update_bits,
                    update_rel) != 7 || side > 1) begin
          problem = $sformatf("updates.txt line %0d unreadable: %s", i, lines[i]);
          return 0;
        end
        if (decision >= decisions.size() || effect + 3 >= decisions.size() || source >= effect
            || (updates.size() > 0 && decision < updates[$].decision)) begin
          problem = $sformatf("updates.txt line %0d out of range or order: %s", i, lines[i]);
          return 0;
        end
        update.source   = source;
        update.effect   = effect;
        update.late     = side[0];
        update.decision = decision;
        update.value    = '{sos: update_sos, bits: update_bits[1:0], rel: update_rel};
        if (update.value === decisions[decision]) begin
          problem = $sformatf("updates.txt line %0d equals the expected decision", i);
          return 0;
        end
        updates.push_back(update);
      end

      // Meta counts must agree with the files
      if (meta.exists("pairs") && meta_int("pairs", -1) != samples.size()) begin
        problem = $sformatf("meta pairs %0d but samples.txt has %0d lines", meta_int("pairs", -1), samples.size());
        return 0;
      end
      if (meta.exists("words") && meta_int("words", -1) != words.size()) begin
        problem = $sformatf("meta words %0d but history.txt has %0d lines", meta_int("words", -1), words.size());
        return 0;
      end
      if (meta.exists("decisions") && meta_int("decisions", -1) != decisions.size()) begin
        problem = $sformatf("meta decisions %0d but decisions.txt has %0d lines", meta_int("decisions", -1),
                            decisions.size());
        return 0;
      end
      if (!meta.exists("ctrl")) begin
        problem = "meta.txt has no ctrl";
        return 0;
      end
      return 1;
    endfunction

    // Written own bits of every detected pair, in the order of dec_bits
    function automatic bit load_written();
      string      lines [$];
      logic [3:0] pair;

      written.delete();
      if (!read_lines("bits.txt", lines)) return 0;
      foreach (lines[i]) begin
        if ($sscanf(lines[i], "%h", pair) != 1 || pair > 3) begin
          problem = $sformatf("bits.txt line %0d unreadable: %s", i, lines[i]);
          return 0;
        end
        written.push_back(pair[1:0]);
      end
      if (written.size() != decisions.size()) begin
        problem = $sformatf("bits.txt has %0d lines for %0d decisions", written.size(), decisions.size());
        return 0;
      end
      return 1;
    endfunction

    // The first sector alone, followed by trailing valid pairs
    function automatic bit keep_first_sector(int trailing);
      int last;

      if (sos_line.size() == 0) begin
        problem = "no sector to keep";
        return 0;
      end
      last = sos_line[0] + SECTOR_PAIRS + trailing;
      if (last > samples.size() || decisions.size() < SECTOR_PAIRS || words.size() < FILL_WORDS) begin
        problem = $sformatf("too short for one sector and %0d trailing pairs", trailing);
        return 0;
      end
      while (samples.size() > last) void'(samples.pop_back());
      for (int i = sos_line[0] + 1; i < last; i++) samples[i].sos = 1'b0;
      while (decisions.size() > SECTOR_PAIRS) void'(decisions.pop_back());
      while (written.size() > SECTOR_PAIRS) void'(written.pop_back());
      while (words.size() > FILL_WORDS) void'(words.pop_back());
      updates.delete();
      scan_sectors(1);
      if (sos_error || detected_line.size() != SECTOR_PAIRS) begin
        problem = "the first sector alone does not frame as one sector";
        return 0;
      end
      return 1;
    endfunction

    function automatic int meta_int(string key, int default_value);
      string value;

      if (!meta.exists(key)) return default_value;
      value = meta[key];
      if (value.len() > 2 && value.substr(0, 1) == "0x") return value.substr(2, value.len() - 1).atohex();
      return value.atoi();
    endfunction

    // CTRL.ADAPT_EN as captured at the start of each sector. A sector
    // detected without its fill updates no offset.
    function automatic bit adapts(int sector);
      int flags [$];

      if (sector == meta_int("late_fill", -1) || sector == meta_int("skip_fill", -1)) return 0;
      if (!meta.exists("adapt_sectors")) return (meta_int("ctrl", 0) >> 1) & 1;
      meta_list("adapt_sectors", flags);
      return sector < flags.size() && flags[sector] != 0;
    endfunction

    // Whole numbers of a key, separated by spaces
    function automatic void meta_list(string key, ref int values [$]);
      string value;
      int    first;
      int    last;

      values.delete();
      if (!meta.exists(key)) return;
      value = meta[key];
      first = 0;
      while (first < value.len()) begin
        while (first < value.len() && is_space(value[first])) first++;
        if (first >= value.len()) break;
        last = first;
        while (last + 1 < value.len() && !is_space(value[last + 1])) last++;
        values.push_back(value.substr(first, last).atoi());
        first = last + 1;
      end
    endfunction

    // Sector framing of the Allerion-RDC Read Detector Specification,
    // section 5.3. A line counts as detected when it is one of the 18,432
    // pairs that follow an accepted smp_sos, and no sector starts after
    // max_sectors.
    function automatic void scan_sectors(int max_sectors);
      int valid_pairs;
      int remaining;

      sos_line.delete();
      detected_line.delete();
      sos_error   = 0;
      valid_pairs = 0;
      remaining   = 0;
      foreach (samples[i]) begin
        if (samples[i].valid !== 1'b1) continue;
        if (remaining > 0) begin
          if (samples[i].sos) sos_error = 1;
          detected_line.push_back(i);
          remaining--;
        end else if (samples[i].sos) begin
          if (sos_line.size() == 0 && valid_pairs < PREROLL_PAIRS) begin
            sos_error = 1;
          end else if (sos_line.size() < max_sectors) begin
            sos_line.push_back(i);
            detected_line.push_back(i);
            remaining = SECTOR_PAIRS - 1;
          end
        end
        valid_pairs++;
      end
    endfunction

    // Word index of every hist_first in the history stream
    function automatic void fill_starts(ref int starts [$]);
      starts.delete();
      foreach (words[i]) begin
        if (words[i].first) starts.push_back(i);
      end
    endfunction

  endclass

endpackage
