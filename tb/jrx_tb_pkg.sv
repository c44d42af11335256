// Testbench package
`timescale 1ns/1ps

package jrx_tb_pkg;

  // run settings
  string       test_name = "workload";
  int unsigned run_seed = 1;
  int unsigned sample_seed = 32'h1234_5678;
  int          errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // derive K and D from register values
  function automatic int frames_from_register(int value);
    int half;
    half = (value & 8'h3e) / 2;
    if (half < 5) half = 5;
    if (half > 16) half = 16;
    return 2 * half;
  endfunction

  function automatic int decimation_from_registers(int low, int high);
    int value;
    value = ((high & 4'hf) << 8) | (low & 8'hff);
    return (value < 16) ? 16 : value;
  endfunction

  // transmitter settings, read by the transmitter model
  int tx_frames = 32;
  int tx_lmfc_phase = 0;
  int tx_cgs_delay [4];

  // While code-group sync is requested, send K28.5 where a bit of the lane's
  // mask is set and D21.5 elsewhere, bit g for code group g modulo 8 (0: all
  // K28.5).
  logic [7:0] tx_cgs_mask [16];

  // Start ILAS this many multiframes after the first one that follows the
  // SYNC~ rise.
  int tx_ilas_late [4];

  // Go on for this many link cycles after SYNC~ is first seen asserted before
  // sending K28.5 again (0: at once). ILAS and user data words keep coming
  // meanwhile, and an ILAS whose multiframe begins then still starts.
  int tx_resync_delay [4];

  // Send this many words of code-group sync or of the wait for ILAS with
  // octet 0 coded at the other running disparity, from the next word on.
  int tx_cgs_disparity_errors [16];

  // link cycle of the /R/ that opened the last ILAS of each link
  longint tx_ilas_cycle [4];
  int tx_word_skew [16];
  int tx_bit_offset [16];
  int lane_map [16];
  int tx_code_errors [16];
  bit tx_char_error [16];
  bit tx_fchk_error [16];
  int tx_restarts = 0;

  // transmitter faults in user data, one armed fault a lane
  typedef enum int {TX_FAULT_NONE, TX_FAULT_CODE, TX_FAULT_CHAR, TX_FAULT_DISPARITY} tx_fault_kind_t;

  // The fault hits octet tx_fault_octet of each word that a bit of
  // tx_fault_words marks, bit 0 being the first word of user data at which
  // the running disparity ahead of that octet equals tx_fault_rd (-1: any)
  // and the word is (1) or is not (0) the last of a multiframe, as
  // tx_fault_frame_end asks (-1: any).
  tx_fault_kind_t tx_fault_kind [16];
  int             tx_fault_octet [16];
  logic [9:0]     tx_fault_code [16];
  logic [7:0]     tx_fault_char [16];
  int             tx_fault_rd [16];
  int             tx_fault_frame_end [16];
  logic [31:0]    tx_fault_words [16];
  bit             tx_fault_fired [16];
  bit             tx_fault_invalid [16];

  // ILAS faults: one configuration field replaced with FCHK kept consistent,
  // and one octet of the sequence replaced (position counted from the /R/
  // that opens ILAS, -1 for none)
  int         tx_ilas_field [16] = '{default: -1};
  int         tx_ilas_field_value [16];
  int         tx_ilas_position [16] = '{default: -1};
  logic [7:0] tx_ilas_octet [16];
  bit         tx_ilas_control [16];

  // ILAS code-group faults, each sent once: the code group at ILAS octet
  // position tx_ilas_code_position (counted from the /R/ that opens ILAS, -1
  // for none) is replaced by tx_ilas_code (TX_FAULT_CODE) or by octet
  // tx_ilas_code_octet coded at the other running disparity
  // (TX_FAULT_DISPARITY), or by the control character tx_ilas_code_octet
  // coded at the running disparity it meets (TX_FAULT_CHAR, a valid code
  // group). Where tx_ilas_code_rd is 0 or 1, the plain ILAS data octet ahead
  // of the code group is replaced by D21.5 or D0.1, whichever leaves that
  // running disparity (0 negative). The model records whether the code group
  // sent was valid at the running disparity it met and at the other one, and
  // which it met.
  localparam int TX_ILAS_CODES = 4;
  int             tx_ilas_code_position [16][TX_ILAS_CODES];
  tx_fault_kind_t tx_ilas_code_kind [16][TX_ILAS_CODES];
  logic [9:0]     tx_ilas_code [16][TX_ILAS_CODES];
  logic [7:0]     tx_ilas_code_octet [16][TX_ILAS_CODES];
  int             tx_ilas_code_rd [16][TX_ILAS_CODES];
  logic [9:0]     tx_ilas_code_sent [16][TX_ILAS_CODES];
  bit             tx_ilas_code_fired [16][TX_ILAS_CODES];
  bit             tx_ilas_code_valid_here [16][TX_ILAS_CODES];
  bit             tx_ilas_code_valid_other [16][TX_ILAS_CODES];
  bit             tx_ilas_code_rd_met [16][TX_ILAS_CODES];

  // transmitter state, written by the transmitter model
  int unsigned tx_epoch [4];
  bit          tx_in_data [4];

  // generate the converter samples
  function automatic logic [15:0] sample_value(int unsigned epoch, int unsigned converter,
                                               longint unsigned index);
    logic [31:0] x;
    x = sample_seed ^ (epoch * 32'h9e37_79b1) ^ (converter * 32'h85eb_ca77) ^
        (index[31:0] * 32'hc2b2_ae3d);
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x[15:0];
  endfunction

  // Vary the ILAS octets that carry no character or field from one ILAS to
  // the next, since the receiver may not depend on them.
  function automatic logic [7:0] ilas_data_octet(int unsigned count, int unsigned lane,
                                                 int unsigned position);
    return sample_value(count ^ 32'h1a5c_0000, lane + 16, position)[7:0];
  endfunction

  // 8b/10b code tables, abcdei and fghj for negative running disparity
  function automatic logic [5:0] code_6b(logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code_4b(logic [2:0] y, bit alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic logic [9:0] wire_order(logic [9:0] abcdeifghj);
    logic [9:0] result;
    for (int i = 0; i < 10; i++) result[i] = abcdeifghj[9 - i];
    return result;
  endfunction

  // Encode one octet and return the code group with bit a at bit 0. Only
  // K28.y control characters are used, so control selects K28 with y from
  // bits 7 to 5.
  function automatic logic [9:0] encode_8b10b(logic [7:0] octet, bit control,
                                              inout bit rd_positive);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] code;
    logic [4:0] x;
    logic [2:0] y;
    bit alternate;
    x = octet[4:0];
    y = octet[7:5];

    // Kx.7 for x other than 28 is neutral in both columns
    if (control && x != 5'd28) begin
      six = code_6b(x);
      if (rd_positive) code = {~six, 4'b0111};
      else code = {six, 4'b1000};
      return wire_order(code);
    end
    if (control) begin
      case (y)
        3'd0: code = 10'b001111_0100;
        3'd1: code = 10'b001111_1001;
        3'd2: code = 10'b001111_0101;
        3'd3: code = 10'b001111_0011;
        3'd4: code = 10'b001111_0010;
        3'd5: code = 10'b001111_1010;
        3'd6: code = 10'b001111_0110;
        default: code = 10'b001111_1000;
      endcase
      if (rd_positive) code = ~code;
      if ($countones(code) != 5) rd_positive = !rd_positive;
      return wire_order(code);
    end
    six = code_6b(x);
    if (rd_positive && ($countones(six) != 3 || x == 5'd7)) six = ~six;
    if ($countones(six) != 3) rd_positive = !rd_positive;
    alternate = (!rd_positive && (x == 17 || x == 18 || x == 20)) ||
                (rd_positive && (x == 11 || x == 13 || x == 14));
    four = code_4b(y, alternate);
    if (rd_positive && ($countones(four) != 2 || y == 3'd3)) four = ~four;
    if ($countones(four) != 2) rd_positive = !rd_positive;
    return wire_order({six, four});
  endfunction

  // Follow the running disparity over any code group, valid or not, by the
  // sub-block rules of clause 36. The code group is given abcdei fghj.
  function automatic void follow_disparity(logic [9:0] code, inout bit rd_positive);
    logic [5:0] six;
    logic [3:0] four;
    six = code[9:4];
    four = code[3:0];
    if ($countones(six) > 3 || six == 6'b000111) rd_positive = 1;
    else if ($countones(six) < 3 || six == 6'b111000) rd_positive = 0;
    if ($countones(four) > 2 || four == 4'b0011) rd_positive = 1;
    else if ($countones(four) < 2 || four == 4'b1100) rd_positive = 0;
  endfunction

  // Build the valid code groups of each column from the encoder: all 256
  // data octets and the twelve control characters.
  bit code_valid [2][1024];
  bit code_table_built = 0;

  function automatic void build_code_table();
    logic [9:0] code;
    bit rd;
    logic [7:0] controls [12] = '{8'h1c, 8'h3c, 8'h5c, 8'h7c, 8'h9c, 8'hbc, 8'hdc, 8'hfc,
                                  8'hf7, 8'hfb, 8'hfd, 8'hfe};
    for (int column = 0; column < 2; column++) begin
      for (int c = 0; c < 1024; c++) code_valid[column][c] = 0;
      for (int octet = 0; octet < 256; octet++) begin
        rd = column[0];
        code = wire_order(encode_8b10b(8'(octet), 0, rd));
        code_valid[column][code] = 1;
      end
      foreach (controls[i]) begin
        rd = column[0];
        code = wire_order(encode_8b10b(controls[i], 1, rd));
        code_valid[column][code] = 1;
      end
    end
    code_table_built = 1;
  endfunction

  function automatic bit code_is_valid(logic [9:0] code, bit rd_positive);
    if (!code_table_built) build_code_table();
    return code_valid[rd_positive][code];
  endfunction

  // Tell whether a code group, given abcdei fghj, can form a comma (0011111
  // or 1100000) with any neighbours: it can not when no run of equal bits
  // inside it is longer than four and it starts and ends with a run of one,
  // since a valid code group starts and ends with a run of three at most.
  function automatic bit code_may_form_comma(logic [9:0] code);
    int run;
    int longest;
    run = 1;
    longest = 1;
    for (int i = 8; i >= 0; i--) begin
      run = (code[i] == code[i + 1]) ? run + 1 : 1;
      if (run > longest) longest = run;
    end
    return longest > 4 || code[9] == code[8] || code[1] == code[0];
  endfunction

  // Tell whether two code groups in a row, each given abcdei fghj, hold a
  // comma anywhere in their 20 bits.
  function automatic bit comma_at_join(logic [9:0] first, logic [9:0] second);
    logic [19:0] bits;
    bits = {first, second};
    for (int i = 19; i >= 6; i--)
      if (bits[i -: 7] == 7'b0011111 || bits[i -: 7] == 7'b1100000) return 1;
    return 0;
  endfunction

  // scramble with 1 + x^14 + x^15, bit 7 first
  function automatic logic [7:0] scramble(logic [7:0] data, inout logic [14:0] state);
    logic [7:0] result;
    logic s;
    for (int b = 7; b >= 0; b--) begin
      s = data[b] ^ state[13] ^ state[14];
      result[b] = s;
      state = {state[13:0], s};
    end
    return result;
  endfunction

  // build the ILAS configuration octets
  function automatic logic [7:0] ilas_config_octet(int link, int lane, int frames, int index,
                                                   int field = -1, int field_value = 0);
    int fields [16];
    int checksum;
    // DID, BID, LID, SCR, L-1, F-1, K-1, M-1, CS, N-1, SUBCLASSV, N'-1, JESDV, S-1, HD, CF
    fields = '{link, 0, 4 * link + lane, 1, 3, 1, frames - 1, 3, 0, 15, 1, 15, 1, 0, 0, 0};
    if (field >= 0) fields[field] = field_value;
    checksum = 0;
    foreach (fields[i]) checksum += fields[i];
    case (index)
      0:  return fields[0][7:0];
      1:  return {4'h0, fields[1][3:0]};
      2:  return {3'b000, fields[2][4:0]};
      3:  return {fields[3][0], 2'b00, fields[4][4:0]};
      4:  return fields[5][7:0];
      5:  return {3'b000, fields[6][4:0]};
      6:  return fields[7][7:0];
      7:  return {fields[8][1:0], 1'b0, fields[9][4:0]};
      8:  return {fields[10][2:0], fields[11][4:0]};
      9:  return {fields[12][2:0], fields[13][4:0]};
      10: return {fields[14][0], 2'b00, fields[15][4:0]};
      13: return checksum[7:0];
      default: return 8'h00;
    endcase
  endfunction

  // SRAM fault injection
  typedef enum int {
    FAULT_STUCK_AT,
    FAULT_TRANSITION,
    FAULT_ADDRESS,
    FAULT_COUPLING_WORD,
    FAULT_COUPLING_CELLS,
    FAULT_READ_DESTRUCTIVE,
    FAULT_DECEPTIVE_READ,
    FAULT_WRITE_DESTRUCTIVE,
    FAULT_INCORRECT_READ
  } fault_kind_t;

  // Field use by kind: value is the stuck value, the direction that fails
  // (1 for rising), the forced victim value or the disturbed cell value.
  // The aggressor fields name the other address of an address fault and the
  // aggressor cell and its triggering value of a coupling fault. An incorrect
  // read senses the value on the port that port names (0 for A, 1 for B),
  // while the cell and the other port stay right.
  typedef struct {
    string       path;
    fault_kind_t kind;
    int          address;
    int          bit_index;
    int          value;
    int          aggressor_address;
    int          aggressor_bit;
    int          aggressor_value;
    int          port;
  } sram_fault_t;

  sram_fault_t faults [$];
  int          fault_version = 0;
  string       sram_paths [$];

  function automatic int register_sram(string path);
    sram_paths.push_back(path);
    return sram_paths.size() - 1;
  endfunction

  function automatic string fault_name(fault_kind_t kind);
    case (kind)
      FAULT_STUCK_AT:          return "stuck-at";
      FAULT_TRANSITION:        return "transition";
      FAULT_ADDRESS:           return "address decoder";
      FAULT_COUPLING_WORD:     return "coupling within a word";
      FAULT_COUPLING_CELLS:    return "coupling between words";
      FAULT_READ_DESTRUCTIVE:  return "read destructive";
      FAULT_DECEPTIVE_READ:    return "deceptive read destructive";
      FAULT_INCORRECT_READ:    return "incorrect read on one port";
      default:                 return "write destructive";
    endcase
  endfunction

  // mark kept samples
  function automatic bit is_marked(longint index, int decimation, int frames);
    longint last_sample;
    longint first_sample;
    if (index == 0) return 1;
    last_sample = index * decimation;
    first_sample = last_sample - decimation;
    return (last_sample / frames) != (first_sample / frames);
  endfunction

  // Reference model of the sample path. It predicts every set at the port
  // from the transmitter's sample source and follows restarts, flushes,
  // resets, disables and overflow as allowed outcomes.
  class jrx_model;

    // settings of the next release
    int       frames = 32;
    int       decimation = 16;
    bit [3:0] enabled = 4'h0;

    // current segment, the sets of one release
    bit          active = 0;
    int          seg_frames;
    int          seg_decimation;
    bit [3:0]    seg_enabled;
    bit [3:0]    seg_zeroed;
    bit [3:0]    seg_disabled;
    int unsigned seg_epoch [4];
    longint      last_index;
    int          seg_sets;
    int          segments = 0;
    int          restart_segments = 0;
    longint      first_index;

    // allowed outcomes
    bit       restart_pending = 0;
    bit       late_start = 0;
    bit       resume_pending = 0;
    bit       gap_allowed = 0;
    bit       ignore = 0;
    bit       skip_until_release = 0;
    bit [3:0] corrupt = 4'h0;
    bit [3:0] disabled_since_restart = 4'h0;
    realtime  stale_deadline = 0;
    int       stale_budget = 0;
    int       search_limit = 4096;

    // STATUS bit 6 (SYNC_LOST) as a ring read must find it
    bit sync_lost = 0;

    // counts
    int sets_seen = 0;
    int sets_checked = 0;
    int sets_ignored = 0;
    int gaps = 0;
    int link_sets [4];

    function logic [15:0] expected(int converter, longint index, int unsigned epoch);
      return sample_value(epoch, converter, index * seg_decimation);
    endfunction

    // Compare one set with set index of a segment. zeroed returns the links
    // that read as zero after a disable.
    function bit set_matches(logic [255:0] set, longint index, int decim, bit [3:0] link_on,
                         bit [3:0] zero_in, bit [3:0] may_zero, int unsigned epoch [4],
                         bit [3:0] tolerate, output bit [3:0] zero_out);
      logic [15:0] got;
      logic [15:0] want;
      bit link_equal;
      bit link_zero;
      zero_out = zero_in;
      for (int k = 0; k < 4; k++) begin
        link_equal = 1;
        link_zero = 1;
        for (int l = 0; l < 4; l++) begin
          got = set[16 * (4 * k + l) +: 16];
          want = sample_value(epoch[k], 4 * k + l, index * decim);
          if (got != want) link_equal = 0;
          if (got != 16'h0000) link_zero = 0;
        end
        if (!link_on[k] || zero_in[k]) begin
          if (!link_zero) return 0;
        end else if (!link_equal) begin
          if (may_zero[k] && link_zero) zero_out[k] = 1;
          else if (!tolerate[k]) return 0;
        end
      end
      return 1;
    endfunction

    function string describe(logic [255:0] set, longint index);
      string text;
      text = $sformatf("set %0d of segment %0d (D = %0d, links %b, zeroed %b):", index,
                       segments, seg_decimation, seg_enabled, seg_zeroed);
      for (int c = 0; c < 16; c++)
        text = {text, $sformatf(" c%0d %h/%h", c, set[16 * c +: 16],
                                (seg_enabled[c / 4] && !seg_zeroed[c / 4]) ?
                                expected(c, index, seg_epoch[c / 4]) : 16'h0)};
      return text;
    endfunction

    function void accept(longint index, bit [3:0] zeroed);
      if (index != last_index + 1) gaps++;
      last_index = index;
      seg_zeroed = zeroed;
      seg_sets++;
      sets_checked++;
      for (int k = 0; k < 4; k++)
        if (seg_enabled[k] && !seg_zeroed[k]) link_sets[k]++;
    endfunction

    function bit stale_allowed();
      if (!restart_pending) return 1;
      if ($realtime < stale_deadline) return 1;
      if (stale_budget > 0) begin
        stale_budget--;
        return 1;
      end
      return 0;
    endfunction

    function bit try_new_segment(logic [255:0] set);
      int unsigned epoch [4];
      bit [3:0] zeroed;
      longint limit;
      for (int k = 0; k < 4; k++) epoch[k] = tx_epoch[k];
      limit = late_start ? search_limit : 0;
      for (longint j = 0; j <= limit; j++) begin
        if (!is_marked(j, decimation, frames)) continue;
        if (set_matches(set, j, decimation, enabled, 4'h0, disabled_since_restart, epoch, 4'h0,
                    zeroed)) begin
          active = 1;
          seg_frames = frames;
          seg_decimation = decimation;
          seg_enabled = enabled;
          seg_disabled = disabled_since_restart;
          for (int k = 0; k < 4; k++) seg_epoch[k] = epoch[k];
          seg_sets = 0;
          segments++;
          first_index = j;
          last_index = j - 1;
          restart_pending = 0;
          late_start = 0;
          resume_pending = 0;
          corrupt = 4'h0;
          skip_until_release = 0;
          note($sformatf("model: segment %0d starts at set %0d, links %b, K = %0d, D = %0d",
                         segments, j, enabled, frames, decimation));
          accept(j, zeroed);
          return 1;
        end
      end
      return 0;
    endfunction

    function void check_set(logic [255:0] set);
      bit [3:0] zeroed;
      bit stale_ok;
      sets_seen++;
      if (ignore) begin
        sets_ignored++;
        return;
      end

      // continue the current segment
      stale_ok = active && stale_allowed();
      if (stale_ok) begin
        if (!resume_pending &&
            set_matches(set, last_index + 1, seg_decimation, seg_enabled, seg_zeroed,
                    seg_disabled, seg_epoch, corrupt, zeroed)) begin
          accept(last_index + 1, zeroed);
          return;
        end
        if (gap_allowed || resume_pending) begin
          for (longint j = last_index + 1; j <= last_index + search_limit; j++) begin
            if (resume_pending && !is_marked(j, seg_decimation, seg_frames)) continue;
            if (set_matches(set, j, seg_decimation, seg_enabled, seg_zeroed, seg_disabled,
                        seg_epoch, corrupt, zeroed)) begin
              if (resume_pending)
                note($sformatf("model: resumes at marked set %0d after set %0d", j,
                               last_index));
              resume_pending = 0;
              accept(j, zeroed);
              return;
            end
          end
        end
      end

      // start a new segment after a restart
      if (restart_pending && try_new_segment(set)) return;
      if (skip_until_release) begin
        sets_ignored++;
        return;
      end
      if (active)
        fail($sformatf("model: unexpected %s", describe(set, last_index + 1)));
      else
        fail($sformatf("model: set delivered with no release expected: %h", set));
    endfunction

    // follow the bench's events
    function void restart(bit [3:0] links, int frames_now, int decimation_now,
                          realtime deadline);
      enabled = links;
      restart_segments = segments;
      frames = frames_now;
      decimation = decimation_now;
      restart_pending = 1;
      disabled_since_restart = 4'h0;
      stale_deadline = deadline;
      // Up to two sets may stand at the port, and the reader is cleared at
      // the third emu_clk edge after the flush or link reset, so up to two
      // sets that it read by then may still follow, whole.
      stale_budget = 4;
    endfunction

    function void disable_links(bit [3:0] links);
      seg_disabled |= links;
      disabled_since_restart |= links;
    endfunction

    function void emu_reset();
      resume_pending = 1;
      if (restart_pending) late_start = 1;
    endfunction

    // A loss of code-group sync after the release sets SYNC_LOST, and the restart it causes
    // leaves it set. Only link_rst_n and a LINK_ENABLE rise clear it.
    function void lose_sync();
      sync_lost = 1;
    endfunction

    function void link_reset();
      sync_lost = 0;
    endfunction

    function void link_enable_rise();
      sync_lost = 0;
    endfunction

  endclass

endpackage
