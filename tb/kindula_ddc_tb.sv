// ============================================================================
// kindula_ddc_tb.sv : plays one generated case and checks the records
// ============================================================================

`timescale 1ns/1ps

module kindula_ddc_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int QUIET_CYCLES    = 3000;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int MAX_MESSAGES    = 20;
  localparam int START_CYCLES    = 24;
  localparam int RING_START      = 8;
  localparam int MAX_PROBES      = 256;
  localparam int MAX_BURST       = 64;

  real   period_ns;
  int    ring_late_ns;
  string test_name;
  string case_dir;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk      = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;

  logic [15:0] s_rend0_tdata;
  logic        s_rend0_tuser;
  logic        s_rend0_tlast;
  logic        s_rend0_tvalid;
  wire         s_rend0_tready;
  logic [15:0] s_capt0_tdata;
  logic        s_capt0_tuser;
  logic        s_capt0_tlast;
  logic        s_capt0_tvalid;
  logic [15:0] s_rend1_tdata;
  logic        s_rend1_tuser;
  logic        s_rend1_tlast;
  logic        s_rend1_tvalid;
  wire         s_rend1_tready;
  logic [15:0] s_capt1_tdata;
  logic        s_capt1_tuser;
  logic        s_capt1_tlast;
  logic        s_capt1_tvalid;

  wire  [63:0] m_defect_tdata;
  wire         m_defect_tvalid;
  logic        m_defect_tready;

  logic        ring_si;
  wire         ring_so;
  logic        ring_capture;
  logic        ring_shift;
  logic        ring_update;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  kindula_ddc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_rend0_tdata   (s_rend0_tdata),
    .s_rend0_tuser   (s_rend0_tuser),
    .s_rend0_tlast   (s_rend0_tlast),
    .s_rend0_tvalid  (s_rend0_tvalid),
    .s_rend0_tready  (s_rend0_tready),
    .s_capt0_tdata   (s_capt0_tdata),
    .s_capt0_tuser   (s_capt0_tuser),
    .s_capt0_tlast   (s_capt0_tlast),
    .s_capt0_tvalid  (s_capt0_tvalid),
    .s_rend1_tdata   (s_rend1_tdata),
    .s_rend1_tuser   (s_rend1_tuser),
    .s_rend1_tlast   (s_rend1_tlast),
    .s_rend1_tvalid  (s_rend1_tvalid),
    .s_rend1_tready  (s_rend1_tready),
    .s_capt1_tdata   (s_capt1_tdata),
    .s_capt1_tuser   (s_capt1_tuser),
    .s_capt1_tlast   (s_capt1_tlast),
    .s_capt1_tvalid  (s_capt1_tvalid),
    .m_defect_tdata  (m_defect_tdata),
    .m_defect_tvalid (m_defect_tvalid),
    .m_defect_tready (m_defect_tready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_si         (ring_si),
    .ring_so         (ring_so),
    .ring_capture    (ring_capture),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each edge is placed at its absolute time, so the 1 ps rounding of a
  // half period does not accumulate into the mean period.
  initial begin : core_clock
    real edge_ns;
    period_ns = 0.88888;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.88888;
    end
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = ~clk;
    end
  end

  // The ring clock starts at an odd phase and drifts against the core clock.
  initial begin : ring_clock
    real phase_ns;
    if (!$value$plusargs("ring_phase_ns=%f", phase_ns)) begin
      phase_ns = 3.717;
    end
    #(phase_ns);

    // late start, read from the case at time 0
    #(ring_late_ns);

    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Case storage
  // ==========================================================================

  typedef struct packed {
    int          cycle;
    logic [7:0]  op;
    logic        beam;
    logic        user;
    logic        last;
    logic [15:0] data;
    int          length;
  } core_command_t;

  typedef struct packed {
    int           cycle;
    logic [7:0]   op;
    logic [3:0]   step;
    logic [127:0] frame;
    logic [127:0] mask;
    logic [127:0] other;
    logic         has_other;
    logic [127:0] shift_in;
    int           probe_bit;
    int           probe_id;
  } ring_command_t;

  typedef struct packed {
    logic        user;
    logic        last;
    logic [15:0] data;
  } beat_t;

  core_command_t core_commands[$];
  ring_command_t ring_commands[$];
  int            ring_reset_cycle[$];
  int            ring_reset_length[$];
  logic [63:0]   expected0[$];
  logic [63:0]   expected1[$];
  logic [63:0]   merged[$];
  bit            matched[2][$];
  int            span_first[2][$];
  int            span_last[2][$];
  int            span_count[2][$];
  beat_t         rendered0[$];
  beat_t         rendered1[$];
  bit            ignored_line[2][512];
  bit            beam_has_ignored[2];
  int            compare_mode;
  bit            print_figure;
  string         figure_name;
  int            end_cycle;
  bit            end_seen;
  int            probe_beam[MAX_PROBES];
  int            probe_line[MAX_PROBES];
  int            probe_new[MAX_PROBES];
  int            probe_old[MAX_PROBES];
  int            probe_flag[MAX_PROBES];
  bit            probe_used[MAX_PROBES];
  bit            probe_drop[MAX_PROBES];
  int            line_records[2][512];

  // ==========================================================================
  // Shared state
  // ==========================================================================

  int  error_count;
  int  message_count;
  bit  started;
  int  cycle;
  int  cycle_ended = -1;
  bit  ring_ready;
  bit  ring_idle;
  int  ring_reads;
  int  ring_writes;
  int  ring_read_failures;

  int  delivered[2];
  int  delivered_ignored[2];
  int  expected_index[2];
  int  overflow_records[2];
  int  overflow_runs[2];
  int  rendered_pixels[2];
  int  captured_pixels[2];
  int  core_resets;
  int  ring_resets;
  int  reset_window_checks;
  int  merged_index;
  int  bursts;
  int  burst_left;
  int  burst_size;
  int  burst_start;
  int  burst_beam[MAX_BURST];
  bit  burst_overflow[MAX_BURST];
  int  last_defect_beam;
  int  before_burst_beam;

  task automatic fail(input string text);
    error_count = error_count + 1;
    if (message_count < MAX_MESSAGES) begin
      $display("ERROR %s", text);
    end
    message_count = message_count + 1;
  endtask

  function automatic int word_count(input string text);
    int  words;
    bit  inside_word;
    words       = 0;
    inside_word = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
        inside_word = 1'b0;
      end else if (!inside_word) begin
        inside_word = 1'b1;
        words       = words + 1;
      end
    end
    return words;
  endfunction

  function automatic bit comment_line(input string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#") begin
        return 1'b1;
      end
      if (text[i] != " " && text[i] != "\t" && text[i] != "\n" && text[i] != "\r") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Case reading
  // ==========================================================================

  task automatic read_stimulus(input string path);
    int            fd;
    int            count;
    int            line_number;
    int            last_cycle;
    int            at;
    int            beam;
    int            user;
    int            last;
    int            data;
    int            value;
    string         text;
    string         op;
    string         word;
    logic [127:0]  frame;
    logic [127:0]  mask;
    logic [127:0]  other;
    logic [127:0]  shift_in;
    int            bit_number;
    int            probe;
    int            extra;
    core_command_t command;
    ring_command_t ring_command;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    last_cycle  = 0;
    while ($fgets(text, fd) != 0) begin
      line_number = line_number + 1;
      if (comment_line(text)) begin
        continue;
      end
      count = $sscanf(text, "%d %s", at, op);
      if (count != 2) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
        continue;
      end
      if (!(op == "I" || op == "M" || op == "F" || op == "J" || op == "K" || op == "S")) begin
        if (at < last_cycle) begin
          fail($sformatf("%s line %0d: cycle %0d before %0d", path, line_number, at, last_cycle));
        end
        last_cycle = at;
      end
      command        = '0;
      command.cycle  = at;
      command.op     = op.getc(0);
      if (op == "C" || op == "R") begin
        count = $sscanf(text, "%d %s %h %h %h %h", at, op, beam, user, last, data);
        if (count != 6 || beam > 1 || user > 1 || last > 1 || data > 16'hffff) begin
          fail($sformatf("%s line %0d: bad beat '%s'", path, line_number, text));
          continue;
        end
        command.beam = beam[0];
        command.user = user[0];
        command.last = last[0];
        command.data = data[15:0];
        core_commands.push_back(command);
      end else if (op == "T") begin
        count = $sscanf(text, "%d %s %h", at, op, value);
        if (count != 3 || value > 1) begin
          fail($sformatf("%s line %0d: bad ready '%s'", path, line_number, text));
          continue;
        end
        command.user = value[0];
        core_commands.push_back(command);
      end else if (op == "W" || op == "Q" || op == "E" || op == "V") begin
        mask     = '1;
        other    = '0;
        shift_in = '0;
        extra    = 0;
        probe    = 0;
        bit_number = 0;
        if (op == "W") begin
          count = $sscanf(text, "%d %s %h", at, op, frame) + 1;
        end else if (op == "Q") begin
          extra = word_count(text) - 4;
          if (extra == 1) begin
            count = $sscanf(text, "%d %s %h %h %h", at, op, frame, mask, other) - 1;
          end else begin
            count = $sscanf(text, "%d %s %h %h", at, op, frame, mask);
          end
        end else if (op == "E") begin
          extra = word_count(text) - 5;
          if (extra == 1) begin
            count = $sscanf(text, "%d %s %h %h %h %h", at, op, shift_in, frame, mask, other) - 2;
          end else begin
            count = $sscanf(text, "%d %s %h %h %h", at, op, shift_in, frame, mask) - 1;
          end
        end else begin
          count = $sscanf(text, "%d %s %h %h %d %d", at, op, frame, mask, bit_number, probe);
          count = (count == 6 && bit_number >= 0 && bit_number < 128 && probe >= 0 && probe < MAX_PROBES) ? 4 : 0;
        end
        if (count != 4 || extra < 0 || extra > 1) begin
          fail($sformatf("%s line %0d: bad ring frame '%s'", path, line_number, text));
          continue;
        end
        ring_command           = '0;
        ring_command.cycle     = at;
        ring_command.op        = op.getc(0);
        ring_command.frame     = frame;
        ring_command.mask      = mask;
        ring_command.other     = other;
        ring_command.has_other = (extra == 1);
        ring_command.shift_in  = shift_in;
        ring_command.probe_bit = bit_number;
        ring_command.probe_id  = (op == "V") ? probe : -1;
        ring_commands.push_back(ring_command);
      end else if (op == "P") begin
        count = $sscanf(text, "%d %s %h %h %h %h", at, op, beam, user, last, data);
        if (count != 6 || beam > 1 || user > 1 || last > 1 || data > 1) begin
          fail($sformatf("%s line %0d: bad ring step '%s'", path, line_number, text));
          continue;
        end
        ring_command       = '0;
        ring_command.cycle = at;
        ring_command.op    = "P";
        ring_command.step  = {beam[0], user[0], last[0], data[0]};
        ring_commands.push_back(ring_command);
      end else if (op == "X") begin
        count = $sscanf(text, "%d %s %s %d", at, op, word, value);
        if (count != 4 || value < 1 || !(word == "core" || word == "ring" || word == "both")) begin
          fail($sformatf("%s line %0d: bad reset '%s'", path, line_number, text));
          continue;
        end
        if (word != "ring") begin
          command.length = value;
          core_commands.push_back(command);
        end
        if (word != "core") begin
          ring_reset_cycle.push_back(at);
          ring_reset_length.push_back(value);
        end
      end else if (op == "G") begin
        count = $sscanf(text, "%d %s %d", at, op, value);
        if (count != 3 || value < 3 || value > MAX_BURST) begin
          fail($sformatf("%s line %0d: bad burst '%s'", path, line_number, text));
          continue;
        end
        command.length = value;
        core_commands.push_back(command);
      end else if (op == "J") begin
        count = $sscanf(text, "%d %s %d %h %d %d %d", at, op, probe, beam, value, user, last);
        if (count != 7 || probe < 0 || probe >= MAX_PROBES || beam > 1 || value < 0 || value > 511 || probe_used[probe]) begin
          fail($sformatf("%s line %0d: bad probe line '%s'", path, line_number, text));
          continue;
        end
        probe_used[probe] = 1'b1;
        probe_beam[probe] = beam;
        probe_line[probe] = value;
        probe_new[probe]  = user;
        probe_old[probe]  = last;
      end else if (op == "K") begin
        count = $sscanf(text, "%d %s %d", at, op, probe);
        if (count != 3 || probe < 0 || probe >= MAX_PROBES) begin
          fail($sformatf("%s line %0d: bad drop probe '%s'", path, line_number, text));
          continue;
        end
        probe_drop[probe] = 1'b1;
      end else if (op == "I") begin
        count = $sscanf(text, "%d %s %h %d", at, op, beam, value);
        if (count != 4 || beam > 1 || value < 0 || value > 511) begin
          fail($sformatf("%s line %0d: bad ignore '%s'", path, line_number, text));
          continue;
        end
        ignored_line[beam][value] = 1'b1;
        beam_has_ignored[beam]    = 1'b1;
      end else if (op == "M") begin
        count = $sscanf(text, "%d %s %h", at, op, value);
        if (count != 3 || value > 2) begin
          fail($sformatf("%s line %0d: bad mode '%s'", path, line_number, text));
          continue;
        end
        compare_mode = value;
      end else if (op == "S") begin
        count = $sscanf(text, "%d %s %d", at, op, value);
        if (count != 3 || value < 1) begin
          fail($sformatf("%s line %0d: bad ring start '%s'", path, line_number, text));
          continue;
        end
        ring_late_ns = value;
      end else if (op == "F") begin
        count = $sscanf(text, "%d %s %s", at, op, figure_name);
        if (count != 3 || figure_name != "pixels_per_cycle") begin
          fail($sformatf("%s line %0d: unknown figure '%s'", path, line_number, text));
          continue;
        end
        print_figure = 1'b1;
      end else if (op == "END") begin
        end_cycle = at;
        end_seen  = 1'b1;
      end else begin
        fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, op));
      end
    end
    $fclose(fd);
    if (!end_seen) begin
      fail($sformatf("%s has no END", path));
    end
  endtask

  // Records of ignored lines are left out of the expected list here, and
  // the same lines are skipped on delivery.
  task automatic read_expected(input string path, input int beam);
    int          fd;
    int          line_number;
    string       text;
    logic [63:0] record;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(text, fd) != 0) begin
      line_number = line_number + 1;
      if (comment_line(text)) begin
        continue;
      end
      if ($sscanf(text, "%h", record) != 1) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
        continue;
      end
      if (record[63] || record[62] != beam[0]) begin
        fail($sformatf("%s line %0d: record %h is not a beam %0d defect record", path, line_number, record, beam));
        continue;
      end
      if (ignored_line[beam][record[61:53]]) begin
        continue;
      end
      if (beam == 0) begin
        expected0.push_back(record);
      end else begin
        expected1.push_back(record);
      end
      matched[beam].push_back(1'b0);
    end
    $fclose(fd);
  endtask

  // Both beams' records in the order that they leave, overflow records
  // included, for runs whose interleaving the model fixes.
  task automatic read_merged(input string path);
    int          fd;
    int          line_number;
    string       text;
    logic [63:0] record;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(text, fd) != 0) begin
      line_number = line_number + 1;
      if (comment_line(text)) begin
        continue;
      end
      if ($sscanf(text, "%h", record) != 1) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
        continue;
      end
      merged.push_back(record);
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Record checks
  // ==========================================================================

  function automatic logic [63:0] expected_at(input int beam, input int index);
    return (beam == 0) ? expected0[index] : expected1[index];
  endfunction

  function automatic int expected_size(input int beam);
    return (beam == 0) ? expected0.size() : expected1.size();
  endfunction

  task automatic check_record(input logic [63:0] record);
    int beam;
    int length;
    int start;
    int found;

    beam = int'(record[62]);

    // merged stream
    if (compare_mode == 2 && (record[63] || !ignored_line[beam][record[61:53]])) begin
      if (merged_index >= merged.size()) begin
        fail($sformatf("cycle %0d: record %h leaves after the %0d records of the merged stream", cycle, record, merged.size()));
      end else if (record != merged[merged_index]) begin
        fail($sformatf("cycle %0d: merged record %0d is %h, expected %h", cycle, merged_index, record, merged[merged_index]));
      end
      merged_index = merged_index + 1;
    end

    // overflow record
    if (record[63]) begin
      overflow_records[beam] = overflow_records[beam] + 1;
      overflow_runs[beam]    = overflow_runs[beam] + int'(record[42:32]);
      if (compare_mode == 0) begin
        fail($sformatf("cycle %0d: overflow record %h in an exact run", cycle, record));
      end
      if (record[52:43] != 0 || record[31:19] != 0 || record[9:0] != 0 || record[42:32] == 0) begin
        fail($sformatf("cycle %0d: overflow record %h has bits set that must be zero", cycle, record));
      end
      span_first[beam].push_back(int'(record[18:10]));
      span_last[beam].push_back(int'(record[61:53]));
      span_count[beam].push_back(int'(record[42:32]));
      return;
    end
    line_records[beam][record[61:53]] = line_records[beam][record[61:53]] + 1;
    last_defect_beam = beam;

    // defect record fields
    length = int'(record[42:32]);
    start  = int'(record[52:43]);
    if (record[18:0] != 0 || length == 0 || start + length > 1024) begin
      fail($sformatf("cycle %0d: defect record %h is malformed", cycle, record));
    end
    if (ignored_line[beam][record[61:53]]) begin
      delivered_ignored[beam] = delivered_ignored[beam] + 1;
      return;
    end
    delivered[beam] = delivered[beam] + 1;

    // exact order
    if (compare_mode != 1) begin
      if (expected_index[beam] >= expected_size(beam)) begin
        fail($sformatf("cycle %0d: beam %0d record %0d %h is unexpected", cycle, beam, delivered[beam] - 1, record));
      end else if (record != expected_at(beam, expected_index[beam])) begin
        fail($sformatf("cycle %0d: beam %0d record %0d is %h, expected %h", cycle, beam, expected_index[beam], record, expected_at(beam, expected_index[beam])));
      end
      expected_index[beam] = expected_index[beam] + 1;
      return;
    end

    // in-order subsequence
    found = -1;
    for (int i = expected_index[beam]; i < expected_size(beam); i++) begin
      if (expected_at(beam, i) == record) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("cycle %0d: beam %0d record %h is not expected after expected record %0d", cycle, beam, record, expected_index[beam]));
    end else begin
      matched[beam][found] = 1'b1;
      expected_index[beam] = found + 1;
    end
  endtask

  // Lossy runs: each overflow record counts exactly the runs that its span
  // of lines expected and did not deliver. Lines are taken in the order of
  // the expect file, and spans follow one another without overlap.
  task automatic check_spans(input int beam);
    int block_line[$];
    int block_missing[$];
    int line;
    int position;
    int first;
    int last;
    int total;

    for (int i = 0; i < expected_size(beam); i++) begin
      line = int'(expected_at(beam, i) >> 53) & 511;
      if (block_line.size() == 0 || block_line[block_line.size() - 1] != line) begin
        block_line.push_back(line);
        block_missing.push_back(0);
      end
      if (!matched[beam][i]) begin
        block_missing[block_missing.size() - 1] = block_missing[block_missing.size() - 1] + 1;
      end
    end
    position = 0;
    for (int s = 0; s < span_count[beam].size(); s++) begin
      first = -1;
      for (int b = position; b < block_line.size(); b++) begin
        if (block_line[b] == span_first[beam][s]) begin
          first = b;
          break;
        end
      end
      last = -1;
      if (first >= 0) begin
        for (int b = first; b < block_line.size(); b++) begin
          if (block_line[b] == span_last[beam][s]) begin
            last = b;
            break;
          end
        end
      end
      if (first < 0 || last < 0) begin
        fail($sformatf("beam %0d overflow record %0d: span of lines %0d to %0d does not follow the lines of earlier spans",
                       beam, s, span_first[beam][s], span_last[beam][s]));
        return;
      end
      total = 0;
      for (int b = position; b < first; b++) begin
        if (block_missing[b] != 0) begin
          fail($sformatf("beam %0d: line %0d lost %0d runs that no overflow record counts", beam, block_line[b], block_missing[b]));
        end
      end
      for (int b = first; b <= last; b++) begin
        total = total + block_missing[b];
      end
      if (block_missing[first] == 0 || block_missing[last] == 0) begin
        fail($sformatf("beam %0d overflow record %0d: span %0d to %0d starts or ends on a line without dropped runs",
                       beam, s, span_first[beam][s], span_last[beam][s]));
      end
      if (span_count[beam][s] != ((total > 2047) ? 2047 : total)) begin
        fail($sformatf("beam %0d overflow record %0d: span %0d to %0d counts %0d runs, the lines lost %0d",
                       beam, s, span_first[beam][s], span_last[beam][s], span_count[beam][s], total));
      end
      position = last + 1;
    end
    for (int b = position; b < block_line.size(); b++) begin
      if (block_missing[b] != 0) begin
        fail($sformatf("beam %0d: line %0d lost %0d runs that no overflow record counts", beam, block_line[b], block_missing[b]));
      end
    end
  endtask

  // A burst starts where m_defect_tready rises over full queues. After the
  // two records of the output stage, overflow records leave first, beam 0
  // before beam 1, and then the FIFOs alternate while both hold records,
  // starting with the beam not served last (beam 0 after a core reset).
  task automatic check_burst();
    int previous;
    int left[2];
    int position;

    previous = before_burst_beam;
    for (int i = 0; i < 2 && i < burst_size; i++) begin
      if (!burst_overflow[i]) begin
        previous = burst_beam[i];
      end
    end
    position = 2;
    while (position < burst_size && burst_overflow[position]) begin
      if (position > 2 && burst_beam[position] <= burst_beam[position - 1]) begin
        fail($sformatf("burst from cycle %0d: overflow record of beam %0d at place %0d out of order", burst_start, burst_beam[position], position));
      end
      position = position + 1;
    end
    left[0] = 0;
    left[1] = 0;
    for (int i = position; i < burst_size; i++) begin
      if (burst_overflow[i]) begin
        fail($sformatf("burst from cycle %0d: overflow record at place %0d after a defect record", burst_start, i));
      end else begin
        left[burst_beam[i]] = left[burst_beam[i]] + 1;
      end
    end
    for (int i = position; i < burst_size; i++) begin
      if (!burst_overflow[i]) begin
        if (left[0] > 0 && left[1] > 0 && burst_beam[i] == ((previous < 0) ? 1 : previous)) begin
          fail($sformatf("burst from cycle %0d: place %0d served beam %0d twice while both FIFOs held records", burst_start, i, burst_beam[i]));
        end
        previous = burst_beam[i];
        left[burst_beam[i]] = left[burst_beam[i]] - 1;
      end
    end
  endtask

  // A probe pairs a header pair with a flag event of the other beam in one
  // cycle, against a transfer that changes the probe line's settings and
  // clears the flag. New settings on the line mean a take before the header
  // pair, so the flag must survive. Old settings with the flag kept mean a
  // take at the header pair's own edge, which is the clear meeting an event.
  // A drop probe also drops a run in that cycle, and its read checks the count.
  task automatic check_probes();
    int records;
    int applied;
    int same_cycle;
    int same_cycle_drop;
    int probes;
    int drop_probes;

    same_cycle      = 0;
    same_cycle_drop = 0;
    probes          = 0;
    drop_probes     = 0;
    for (int id = 0; id < MAX_PROBES; id++) begin
      if (probe_drop[id] && !probe_used[id]) begin
        fail($sformatf("drop probe %0d has no probe line", id));
      end
      if (!probe_used[id]) begin
        continue;
      end
      if (probe_drop[id]) begin
        drop_probes = drop_probes + 1;
      end
      probes  = probes + 1;
      records = line_records[probe_beam[id]][probe_line[id]];
      applied = (records == probe_new[id]) ? 1 : ((records == probe_old[id]) ? 0 : -1);
      if (applied < 0) begin
        fail($sformatf("probe %0d: beam %0d line %0d gave %0d records, %0d with the new settings or %0d with the old",
                       id, probe_beam[id], probe_line[id], records, probe_new[id], probe_old[id]));
      end else if (probe_flag[id] < 0) begin
        fail($sformatf("probe %0d: its flag was never read", id));
      end else if (applied == 1 && probe_flag[id] == 0) begin
        fail($sformatf("probe %0d: settings taken before the header pair of line %0d, but the flag raised with it was cleared",
                       id, probe_line[id]));
      end else if (applied == 0 && probe_flag[id] == 1) begin
        same_cycle = same_cycle + 1;
        if (probe_drop[id]) begin
          same_cycle_drop = same_cycle_drop + 1;
        end
      end
    end
    if (probes > 0) begin
      $display("COVER clear_same_cycle_event %0d", same_cycle);
      if (same_cycle == 0) begin
        fail($sformatf("no probe of %0d met a status clear in the cycle of a flag event", probes));
      end
    end
    if (drop_probes > 0) begin
      $display("COVER clear_same_cycle_drop %0d", same_cycle_drop);
      if (same_cycle_drop == 0) begin
        fail($sformatf("no drop probe of %0d met a status clear in the cycle of a dropped run", drop_probes));
      end
    end
  endtask

  // ==========================================================================
  // Core cycle
  // ==========================================================================

  int          command_index;
  logic        defect_ready;
  logic [2:0]  core_reset_history;
  int          core_reset_left;
  logic        last_defect_valid;
  logic        last_defect_ready;
  logic [63:0] last_defect_data;
  int          last_record_cycle;
  logic [31:0] noise;

  // Inputs are driven at the falling edge in the middle of each cycle, and
  // the outputs read there are those that the next rising edge samples.
  task automatic core_step();
    logic        ready0;
    logic        ready1;
    logic        defect_valid;
    logic [63:0] defect_data;
    logic        capt_valid0;
    logic        capt_valid1;
    logic        in_reset;
    beat_t       beat;

    ready0       = s_rend0_tready;
    ready1       = s_rend1_tready;
    defect_valid = m_defect_tvalid;
    defect_data  = m_defect_tdata;

    // reset window
    in_reset = core_reset_history[2];
    if (in_reset) begin
      reset_window_checks = reset_window_checks + 1;
      if (ready0 || ready1 || defect_valid) begin
        fail($sformatf("cycle %0d: tready %b%b or m_defect_tvalid %b high while the core is in reset", cycle, ready1, ready0, defect_valid));
      end
    end

    // defect stream protocol
    if (last_defect_valid && !last_defect_ready && !in_reset) begin
      if (!defect_valid) begin
        fail($sformatf("cycle %0d: m_defect_tvalid dropped before transfer", cycle));
      end else if (defect_data != last_defect_data) begin
        fail($sformatf("cycle %0d: m_defect_tdata changed from %h to %h before transfer", cycle, last_defect_data, defect_data));
      end
    end

    // idle values
    noise          = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    capt_valid0    = 1'b0;
    capt_valid1    = 1'b0;
    s_capt0_tdata  = noise[15:0];
    s_capt0_tuser  = noise[16];
    s_capt0_tlast  = noise[17];
    s_capt1_tdata  = noise[31:16];
    s_capt1_tuser  = noise[18];
    s_capt1_tlast  = noise[19];

    // commands of this cycle
    while (started && command_index < core_commands.size() && core_commands[command_index].cycle == cycle) begin
      core_command_t command;
      command = core_commands[command_index];
      command_index = command_index + 1;
      case (command.op)
        "C": begin
          if (command.beam == 1'b0 ? capt_valid0 : capt_valid1) begin
            fail($sformatf("cycle %0d: two captured beats of beam %0d in one cycle", cycle, command.beam));
          end
          if (command.beam == 1'b0) begin
            capt_valid0   = 1'b1;
            s_capt0_tuser = command.user;
            s_capt0_tlast = command.last;
            s_capt0_tdata = command.data;
          end else begin
            capt_valid1   = 1'b1;
            s_capt1_tuser = command.user;
            s_capt1_tlast = command.last;
            s_capt1_tdata = command.data;
          end
          if (!command.user) begin
            captured_pixels[command.beam] = captured_pixels[command.beam] + 1;
          end
        end
        "R": begin
          beat.user = command.user;
          beat.last = command.last;
          beat.data = command.data;
          if (command.beam == 1'b0) begin
            rendered0.push_back(beat);
          end else begin
            rendered1.push_back(beat);
          end
        end
        "T": begin
          defect_ready = command.user;
        end
        "X": begin
          core_reset_left  = command.length;
          core_resets      = core_resets + 1;
          last_defect_beam = -1;
        end
        "G": begin
          if (burst_left > 0) begin
            fail($sformatf("cycle %0d: burst starts inside the burst from cycle %0d", cycle, burst_start));
          end
          defect_ready      = 1'b1;
          burst_left        = command.length;
          burst_size        = command.length;
          burst_start       = cycle;
          before_burst_beam = last_defect_beam;
          bursts            = bursts + 1;
        end
        default: begin
        end
      endcase
    end
    s_capt0_tvalid = capt_valid0;
    s_capt1_tvalid = capt_valid1;

    // core reset
    if (started) begin
      rst_n = (core_reset_left == 0);
      if (core_reset_left > 0) begin
        core_reset_left = core_reset_left - 1;
      end
    end
    core_reset_history = {core_reset_history[1:0], ~rst_n};

    // rendered streams
    if (rendered0.size() > 0) begin
      s_rend0_tvalid = 1'b1;
      s_rend0_tuser  = rendered0[0].user;
      s_rend0_tlast  = rendered0[0].last;
      s_rend0_tdata  = rendered0[0].data;
      if (ready0) begin
        if (!rendered0[0].user) begin
          rendered_pixels[0] = rendered_pixels[0] + 1;
        end
        void'(rendered0.pop_front());
      end
    end else begin
      s_rend0_tvalid = 1'b0;
      s_rend0_tuser  = noise[20];
      s_rend0_tlast  = noise[21];
      s_rend0_tdata  = noise[23:8];
    end
    if (rendered1.size() > 0) begin
      s_rend1_tvalid = 1'b1;
      s_rend1_tuser  = rendered1[0].user;
      s_rend1_tlast  = rendered1[0].last;
      s_rend1_tdata  = rendered1[0].data;
      if (ready1) begin
        if (!rendered1[0].user) begin
          rendered_pixels[1] = rendered_pixels[1] + 1;
        end
        void'(rendered1.pop_front());
      end
    end else begin
      s_rend1_tvalid = 1'b0;
      s_rend1_tuser  = noise[22];
      s_rend1_tlast  = noise[23];
      s_rend1_tdata  = noise[27:12];
    end

    // defect stream
    if (started && cycle >= end_cycle) begin
      defect_ready = 1'b1;
    end
    m_defect_tready = defect_ready;
    if (burst_left > 0) begin
      if (!(defect_valid && defect_ready)) begin
        fail($sformatf("cycle %0d: no record leaves at place %0d of the burst from cycle %0d", cycle, burst_size - burst_left, burst_start));
        burst_left = 0;
      end else begin
        burst_beam[burst_size - burst_left]     = int'(defect_data[62]);
        burst_overflow[burst_size - burst_left] = defect_data[63];
        burst_left = burst_left - 1;
      end
    end
    if (defect_valid && defect_ready && started) begin
      check_record(defect_data);
      last_record_cycle = cycle;
    end
    if (burst_size > 0 && burst_left == 0) begin
      check_burst();
      burst_size = 0;
    end
    last_defect_valid = defect_valid;
    last_defect_ready = defect_ready;
    last_defect_data  = defect_data;
  endtask

  // ==========================================================================
  // Core process
  // ==========================================================================

  initial begin : core_process
    int    start_cycles;
    real   figure;
    string stimulus_path;

    error_count       = 0;
    message_count     = 0;
    compare_mode      = 0;
    ring_late_ns      = 0;
    print_figure      = 1'b0;
    end_seen          = 1'b0;
    end_cycle         = 0;
    started           = 1'b0;
    cycle             = -1;
    command_index     = 0;
    defect_ready      = 1'b1;
    core_reset_left   = 0;
    core_reset_history = 3'b000;
    last_defect_valid = 1'b0;
    last_defect_ready = 1'b1;
    last_defect_data  = '0;
    noise             = 32'h5eed_1234;
    for (int beam = 0; beam < 2; beam++) begin
      delivered[beam]         = 0;
      delivered_ignored[beam] = 0;
      expected_index[beam]    = 0;
      overflow_records[beam]  = 0;
      overflow_runs[beam]     = 0;
      rendered_pixels[beam]   = 0;
      captured_pixels[beam]   = 0;
      beam_has_ignored[beam]  = 1'b0;
      for (int line = 0; line < 512; line++) begin
        ignored_line[beam][line] = 1'b0;
        line_records[beam][line] = 0;
      end
    end
    core_resets         = 0;
    reset_window_checks = 0;
    merged_index        = 0;
    bursts              = 0;
    burst_left          = 0;
    burst_size          = 0;
    burst_start         = 0;
    last_defect_beam    = -1;
    before_burst_beam   = -1;
    for (int probe = 0; probe < MAX_PROBES; probe++) begin
      probe_used[probe] = 1'b0;
      probe_drop[probe] = 1'b0;
      probe_flag[probe] = -1;
    end

    rst_n           = 1'b0;
    m_defect_tready = 1'b1;
    s_rend0_tvalid  = 1'b0;
    s_rend1_tvalid  = 1'b0;
    s_capt0_tvalid  = 1'b0;
    s_capt1_tvalid  = 1'b0;
    s_rend0_tdata   = '0;
    s_rend1_tdata   = '0;
    s_capt0_tdata   = '0;
    s_capt1_tdata   = '0;
    s_rend0_tuser   = 1'b0;
    s_rend1_tuser   = 1'b0;
    s_capt0_tuser   = 1'b0;
    s_capt1_tuser   = 1'b0;
    s_rend0_tlast   = 1'b0;
    s_rend1_tlast   = 1'b0;
    s_capt0_tlast   = 1'b0;
    s_capt1_tlast   = 1'b0;

    // case files
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      test_name = "";
    end else begin
      stimulus_path = {case_dir, "/", test_name, "/stim.txt"};
      read_stimulus(stimulus_path);
      read_expected({case_dir, "/", test_name, "/expect0.txt"}, 0);
      read_expected({case_dir, "/", test_name, "/expect1.txt"}, 1);
      if (compare_mode == 2) begin
        read_merged({case_dir, "/", test_name, "/merged.txt"});
      end
    end
    $display("case %s: %0d core commands, %0d ring operations, %0d and %0d expected records, mode %0d, end at cycle %0d",
             test_name, core_commands.size(), ring_commands.size(), expected0.size(), expected1.size(), compare_mode, end_cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    // start-up reset, released after the ring reset unless the ring clock
    // starts late
    start_cycles = 0;
    while (!((ring_ready || ring_late_ns > 0) && start_cycles >= START_CYCLES)) begin
      @(negedge clk);
      core_step();
      start_cycles = start_cycles + 1;
    end

    // stimulus and drain, from cycle 0 that ends at edge F of the release
    last_record_cycle = end_cycle;
    forever begin
      @(negedge clk);
      cycle   = cycle + 1;
      started = 1'b1;
      core_step();
      if (cycle >= end_cycle && cycle - ((last_record_cycle > end_cycle) ? last_record_cycle : end_cycle) >= QUIET_CYCLES && ring_idle && ring_commands.size() == 0 && ring_reset_cycle.size() == 0) begin
        break;
      end
      if (cycle >= end_cycle + WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: run not finished %0d cycles after END (%0d ring operations left)", WATCHDOG_CYCLES, ring_commands.size()));
        break;
      end
    end

    // final checks
    if (compare_mode == 2 && merged_index < merged.size()) begin
      fail($sformatf("%0d of %0d records of the merged stream delivered, first missing %h", merged_index, merged.size(), merged[merged_index]));
    end
    if (burst_left > 0) begin
      fail($sformatf("burst from cycle %0d not finished", burst_start));
    end
    for (int beam = 0; beam < 2; beam++) begin
      if (compare_mode == 1 && !beam_has_ignored[beam]) begin
        check_spans(beam);
      end
    end
    check_probes();
    for (int beam = 0; beam < 2; beam++) begin
      if (compare_mode != 1) begin
        if (expected_index[beam] < expected_size(beam)) begin
          fail($sformatf("beam %0d: %0d of %0d records delivered, first missing %h", beam, expected_index[beam], expected_size(beam), expected_at(beam, expected_index[beam])));
        end
      end else if (beam_has_ignored[beam]) begin
        if (delivered[beam] + overflow_runs[beam] < expected_size(beam)) begin
          fail($sformatf("beam %0d: %0d delivered and %0d counted as dropped, fewer than %0d expected", beam, delivered[beam], overflow_runs[beam], expected_size(beam)));
        end
      end else if (delivered[beam] + overflow_runs[beam] != expected_size(beam)) begin
        fail($sformatf("beam %0d: %0d delivered and %0d counted as dropped, %0d expected", beam, delivered[beam], overflow_runs[beam], expected_size(beam)));
      end
    end

    // summary
    for (int beam = 0; beam < 2; beam++) begin
      $display("beam %0d: %0d records delivered of %0d expected, %0d on ignored lines, %0d overflow records counting %0d runs, %0d rendered beats left",
               beam, delivered[beam], expected_size(beam), delivered_ignored[beam], overflow_records[beam], overflow_runs[beam],
               beam == 0 ? rendered0.size() : rendered1.size());
    end
    if (bursts > 0) begin
      $display("COVER burst %0d", bursts);
    end
    $display("ring: %0d writes, %0d reads, %0d reads mismatched; %0d core and %0d ring resets, %0d reset cycles checked; %0d cycles",
             ring_writes, ring_reads, ring_read_failures, core_resets, ring_resets, reset_window_checks, cycle + 1);
    if (print_figure) begin
      figure = 0.0;
      for (int beam = 0; beam < 2; beam++) begin
        if (captured_pixels[beam] > 0) begin
          figure = figure + 2.0 * real'(rendered_pixels[beam]) / real'(captured_pixels[beam]);
        end
      end
      $display("FIGURE pixels_per_cycle %.3f", figure);
    end
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // ==========================================================================
  // Ring process
  // ==========================================================================

  logic [2:0]    ring_reset_history;
  int            ring_reset_left;
  int            ring_edges_done;
  logic          ring_busy;
  ring_command_t ring_current;
  logic [127:0]  ring_read_frame;

  function automatic int ring_length(input ring_command_t command);
    return (command.op == "P") ? 1 : 129;
  endfunction

  // Ring reset and ring commands start at the first ring_clk edge after the
  // core edge that ends their cycle.
  task automatic ring_start();
    if (ring_reset_cycle.size() > 0 && cycle_ended >= ring_reset_cycle[0]) begin
      ring_reset_left = ring_reset_length[0];
      ring_resets     = ring_resets + 1;
      void'(ring_reset_cycle.pop_front());
      void'(ring_reset_length.pop_front());
    end
    if (ring_reset_left > 0) begin
      ring_rst_n = 1'b0;
    end
    if (!ring_busy && ring_commands.size() > 0 && cycle_ended >= ring_commands[0].cycle) begin
      ring_current    = ring_commands.pop_front();
      ring_busy       = 1'b1;
      ring_edges_done = 0;
      ring_read_frame = '0;
    end
  endtask

  task automatic ring_drive();
    ring_capture = 1'b0;
    ring_shift   = 1'b0;
    ring_update  = 1'b0;
    ring_si      = 1'b0;
    if (ring_busy) begin
      case (ring_current.op)
        "W": begin
          ring_shift  = (ring_edges_done < 128);
          ring_update = (ring_edges_done == 128);
          ring_si     = (ring_edges_done < 128) ? ring_current.frame[ring_edges_done] : 1'b0;
        end
        "Q", "V": begin
          ring_capture = (ring_edges_done == 0);
          ring_shift   = (ring_edges_done != 0);
        end
        "E": begin
          ring_capture = (ring_edges_done == 0);
          ring_shift   = (ring_edges_done != 0);
          ring_update  = (ring_edges_done == 128);
          ring_si      = (ring_edges_done != 0) ? ring_current.shift_in[ring_edges_done - 1] : 1'b0;
        end
        default: begin
          {ring_capture, ring_shift, ring_update, ring_si} = ring_current.step;
        end
      endcase
    end
    ring_idle = ~ring_busy;
  endtask

  always @(posedge clk) begin
    if (started) begin
      cycle_ended = cycle_ended + 1;
      if (!ring_clk && ring_ready) begin
        ring_start();
        ring_drive();
      end
    end
  end

  // Runs at each falling edge of ring_clk, after the rising edge that
  // sampled the present drive.
  task automatic ring_step();
    logic so;

    so = ring_so;

    // reset window
    ring_reset_history = {ring_reset_history[1:0], ~ring_rst_n};
    if (ring_reset_history[2] && so !== 1'b0) begin
      fail($sformatf("cycle %0d: ring_so high while the ring is in reset", cycle));
    end
    if (ring_reset_left > 0) begin
      ring_reset_left = ring_reset_left - 1;
    end

    // command in progress
    if (ring_busy) begin
      if (ring_current.op inside {"Q", "E", "V"} && ring_edges_done < 128) begin
        ring_read_frame[ring_edges_done] = so;
      end
      ring_edges_done = ring_edges_done + 1;
      if (ring_edges_done == ring_length(ring_current)) begin
        ring_busy = 1'b0;
        if (ring_current.op inside {"W", "E"}) begin
          ring_writes = ring_writes + 1;
        end
        if (ring_current.op == "V") begin
          probe_flag[ring_current.probe_id] = int'(ring_read_frame[ring_current.probe_bit]);
        end
        if (ring_current.op inside {"Q", "E", "V"}) begin
          ring_reads = ring_reads + 1;
          if (((ring_read_frame ^ ring_current.frame) & ring_current.mask) != 0
              && !(ring_current.has_other && ((ring_read_frame ^ ring_current.other) & ring_current.mask) == 0)) begin
            ring_read_failures = ring_read_failures + 1;
            fail($sformatf("ring read %0d from cycle %0d: got %h, expected %h under mask %h, differing %h",
                           ring_reads, ring_current.cycle, ring_read_frame, ring_current.frame, ring_current.mask,
                           (ring_read_frame ^ ring_current.frame) & ring_current.mask));
          end
        end
      end
    end

    // next reset and command
    if (started && ring_ready) begin
      ring_rst_n = 1'b1;
      ring_start();
    end
    ring_drive();
  endtask

  initial begin : ring_process
    int steps;

    ring_rst_n         = 1'b0;
    ring_si            = 1'b0;
    ring_capture       = 1'b0;
    ring_shift         = 1'b0;
    ring_update        = 1'b0;
    ring_ready         = 1'b0;
    ring_idle          = 1'b1;
    ring_busy          = 1'b0;
    ring_reset_left    = 0;
    ring_reset_history = 3'b000;
    ring_edges_done    = 0;
    ring_reads         = 0;
    ring_writes        = 0;
    ring_read_failures = 0;
    ring_resets        = 0;

    // start-up reset, released before the core reset
    steps = 0;
    forever begin
      @(negedge ring_clk);
      ring_step();
      if (steps == RING_START) begin
        ring_rst_n = 1'b1;
      end
      if (steps == RING_START + 3) begin
        ring_ready = 1'b1;
      end
      steps = steps + 1;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // Backs up the cycle count of the core process in case that process
  // itself stops advancing.
  initial begin : watchdog
    #1;
    wait (end_seen);
    #((real'(end_cycle) + 2.0 * real'(WATCHDOG_CYCLES)) * period_ns + 20000.0);
    $display("ERROR watchdog: simulation time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
