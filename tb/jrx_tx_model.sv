// Transmitter model
`timescale 1ns/1ps

module jrx_tx_model (
  input  logic         link_clk,
  input  logic [3:0]   sync_n,
  output logic [639:0] lane_data
);

  import jrx_tb_pkg::*;

  typedef enum int {TX_ALIGN, TX_WAIT, TX_ILAS, TX_DATA} tx_state_t;

  localparam int HISTORY = 64;

  tx_state_t   state [4];
  int          state_cycles [4];
  int          fault_word [16];
  int          late_left [4];
  int          sync_low_cycles [4];
  int          ilas_word [4];
  int unsigned ilas_count [4];
  longint      data_word [4];
  longint      cycle;
  int          restarts_seen;
  bit          rd_positive [16];
  logic [14:0] scrambler [16];
  logic [39:0] history [16][HISTORY];

  initial begin
    cycle = 0;
    restarts_seen = 0;
    lane_data = '0;
    for (int k = 0; k < 4; k++) begin
      state[k] = TX_ALIGN;
      state_cycles[k] = 0;
      late_left[k] = 0;
      sync_low_cycles[k] = 0;
      tx_ilas_cycle[k] = -1;
      ilas_word[k] = 0;
      data_word[k] = 0;
    end
    for (int j = 0; j < 16; j++) begin
      fault_word[j] = -1;
      for (int f = 0; f < TX_ILAS_CODES; f++) begin
        tx_ilas_code_position[j][f] = -1;
        tx_ilas_code_rd[j][f] = -1;
      end
      rd_positive[j] = ($urandom_range(1, 0) == 1);
      scrambler[j] = '0;
      for (int i = 0; i < HISTORY; i++) history[j][i] = '0;
    end
  end

  // find the armed ILAS code-group fault of a lane at an ILAS octet position
  function automatic int ilas_code_slot(int lane, int position);
    for (int f = 0; f < TX_ILAS_CODES; f++)
      if (tx_ilas_code_position[lane][f] >= 0 && tx_ilas_code_position[lane][f] == position) return f;
    return -1;
  endfunction

  function automatic int slot(longint position);
    return int'(((position % HISTORY) + HISTORY) % HISTORY);
  endfunction

  always @(posedge link_clk) begin
    logic [7:0]   octet [4];
    bit           control [4];
    logic [39:0]  word;
    logic [79:0]  pair;
    logic [639:0] lanes;
    logic [15:0]  sample [2];
    logic [7:0]   scrambled;
    logic [9:0]   code;
    bit           rd_flipped;
    int           ilas_position;
    int           mf_cycles;
    int           position;
    int           mf;
    int           j;
    int           f;
    bit           mf_last;

    mf_cycles = tx_frames / 2;
    cycle++;

    // count the code-group sync delay from the bench's last restart
    if (restarts_seen != tx_restarts) begin
      restarts_seen = tx_restarts;
      for (int k = 0; k < 4; k++) state_cycles[k] = 0;
    end

    for (int k = 0; k < 4; k++) begin

      // follow SYNC~ and the multiframe clock
      if (!sync_n[k]) begin
        sync_low_cycles[k]++;
        if (state[k] != TX_ALIGN && sync_low_cycles[k] > tx_resync_delay[k]) begin
          state[k] = TX_ALIGN;
          state_cycles[k] = 0;
          tx_in_data[k] = 0;
        end
      end else begin
        sync_low_cycles[k] = 0;
        if (state[k] == TX_ALIGN) begin
          state[k] = TX_WAIT;
          late_left[k] = tx_ilas_late[k];
        end
      end
      if (state[k] == TX_WAIT && ((cycle + tx_lmfc_phase) % mf_cycles) == 0) begin
        if (late_left[k] == 0) begin
          state[k] = TX_ILAS;
          ilas_word[k] = 0;
          ilas_count[k]++;
          tx_ilas_cycle[k] = cycle;
        end else begin
          late_left[k]--;
        end
      end
      if (state[k] == TX_ILAS && ilas_word[k] == 4 * mf_cycles) begin
        state[k] = TX_DATA;
        data_word[k] = 0;
        tx_epoch[k]++;
        tx_in_data[k] = 1;
        for (int l = 0; l < 4; l++) scrambler[4 * k + l] = '0;
      end

      for (int l = 0; l < 4; l++) begin
        j = 4 * k + l;

        // choose the four octets of this word
        case (state[k])
          TX_ALIGN, TX_WAIT: begin
            for (int o = 0; o < 4; o++) begin
              if (state[k] == TX_ALIGN && state_cycles[k] < tx_cgs_delay[k]) begin
                octet[o] = 8'hb5;
                control[o] = 0;
              end else if (state[k] == TX_ALIGN && tx_cgs_mask[j] != 0 &&
                           !tx_cgs_mask[j][(state_cycles[k] * 4 + o) % 8]) begin
                octet[o] = 8'hb5;
                control[o] = 0;
              end else begin
                octet[o] = 8'hbc;
                control[o] = 1;
              end
            end
          end
          TX_ILAS: begin
            mf = ilas_word[k] / mf_cycles;
            for (int o = 0; o < 4; o++) begin
              position = (ilas_word[k] % mf_cycles) * 4 + o;
              control[o] = 0;
              octet[o] = ilas_data_octet(ilas_count[k], j, mf * 2 * tx_frames + position);
              if (position == 0) begin
                octet[o] = 8'h1c;
                control[o] = 1;
              end else if (position == 2 * tx_frames - 1) begin
                octet[o] = 8'h7c;
                control[o] = 1;
              end else if (mf == 1 && position == 1) begin
                octet[o] = 8'h9c;
                control[o] = 1;
              end else if (mf == 1 && position >= 2 && position < 16) begin
                octet[o] = ilas_config_octet(k, l, tx_frames, position - 2, tx_ilas_field[j],
                                             tx_ilas_field_value[j]);
                if (position == 15 && tx_fchk_error[j]) octet[o] = octet[o] + 8'h01;
              end

              // replace one octet of the sequence on request
              ilas_position = ilas_word[k] * 4 + o;
              if (ilas_position == tx_ilas_position[j]) begin
                octet[o] = tx_ilas_octet[j];
                control[o] = tx_ilas_control[j];
              end
            end
          end
          default: begin
            sample[0] = sample_value(tx_epoch[k], j, 2 * data_word[k]);
            sample[1] = sample_value(tx_epoch[k], j, 2 * data_word[k] + 1);
            mf_last = ((data_word[k] % mf_cycles) == mf_cycles - 1);
            for (int o = 0; o < 4; o++) begin
              scrambled = scramble(o[0] ? sample[o / 2][7:0] : sample[o / 2][15:8],
                                   scrambler[j]);
              octet[o] = scrambled;
              control[o] = 0;
              if (o == 3 && mf_last && scrambled == 8'h7c) begin
                control[o] = 1;
              end else if (o[0] && scrambled == 8'hfc) begin
                control[o] = 1;
              end
            end
            if (tx_char_error[j]) begin
              octet[0] = 8'h9c;
              control[0] = 1;
              tx_char_error[j] = 0;
            end
          end
        endcase

        // count the words of an armed fault from its first word
        if (state[k] != TX_DATA || tx_fault_kind[j] == TX_FAULT_NONE) fault_word[j] = -1;
        else if (fault_word[j] >= 0) fault_word[j]++;

        // encode, with a fault in place of one octet on request
        for (int o = 0; o < 4; o++) begin
          if (state[k] == TX_DATA && tx_fault_kind[j] != TX_FAULT_NONE && o == tx_fault_octet[j] &&
              fault_word[j] < 0 && (tx_fault_rd[j] < 0 || tx_fault_rd[j] == int'(rd_positive[j])) &&
              (tx_fault_frame_end[j] < 0 ||
               tx_fault_frame_end[j] == int'((data_word[k] % mf_cycles) == mf_cycles - 1)))
            fault_word[j] = 0;
          if (o == tx_fault_octet[j] && fault_word[j] >= 0 && fault_word[j] < 32 &&
              tx_fault_words[j][fault_word[j]]) begin
            case (tx_fault_kind[j])
              TX_FAULT_CODE: code = tx_fault_code[j];
              TX_FAULT_CHAR: begin
                rd_flipped = rd_positive[j];
                code = wire_order(encode_8b10b(tx_fault_char[j], 1, rd_flipped));
              end
              default: begin
                rd_flipped = !rd_positive[j];
                code = wire_order(encode_8b10b(octet[o], control[o], rd_flipped));
              end
            endcase
            if (!code_is_valid(code, rd_positive[j])) tx_fault_invalid[j] = 1;
            follow_disparity(code, rd_positive[j]);
            word[10 * o +: 10] = wire_order(code);
            tx_fault_fired[j] = 1;
          end else if (state[k] == TX_ILAS && ilas_code_slot(j, ilas_word[k] * 4 + o) >= 0) begin
            // replace one ILAS code group once, and record how it stands in the table
            f = ilas_code_slot(j, ilas_word[k] * 4 + o);
            case (tx_ilas_code_kind[j][f])
              TX_FAULT_CODE: code = tx_ilas_code[j][f];
              TX_FAULT_CHAR: begin
                rd_flipped = rd_positive[j];
                code = wire_order(encode_8b10b(tx_ilas_code_octet[j][f], 1, rd_flipped));
              end
              default: begin
                rd_flipped = !rd_positive[j];
                code = wire_order(encode_8b10b(tx_ilas_code_octet[j][f], 0, rd_flipped));
              end
            endcase
            tx_ilas_code_sent[j][f] = code;
            tx_ilas_code_valid_here[j][f] = code_is_valid(code, rd_positive[j]);
            tx_ilas_code_valid_other[j][f] = code_is_valid(code, !rd_positive[j]);
            tx_ilas_code_rd_met[j][f] = rd_positive[j];
            follow_disparity(code, rd_positive[j]);
            word[10 * o +: 10] = wire_order(code);
            tx_ilas_code_fired[j][f] = 1;
            tx_ilas_code_position[j][f] = -1;
          end else if ((state[k] == TX_ALIGN || state[k] == TX_WAIT) && o == 0 &&
                       tx_cgs_disparity_errors[j] > 0) begin
            rd_flipped = !rd_positive[j];
            code = wire_order(encode_8b10b(octet[o], control[o], rd_flipped));
            follow_disparity(code, rd_positive[j]);
            word[10 * o +: 10] = wire_order(code);
          end else begin
            // steer the running disparity ahead of an ILAS code group that asks for one
            f = (state[k] == TX_ILAS && !control[o]) ? ilas_code_slot(j, ilas_word[k] * 4 + o + 1) : -1;
            if (f >= 0 && tx_ilas_code_rd[j][f] >= 0)
              octet[o] = (int'(rd_positive[j]) == tx_ilas_code_rd[j][f]) ? 8'hb5 : 8'h20;
            word[10 * o +: 10] = encode_8b10b(octet[o], control[o], rd_positive[j]);
          end
        end
        if (fault_word[j] >= 0 &&
            (fault_word[j] >= 31 || (tx_fault_words[j] >> (fault_word[j] + 1)) == 0))
          tx_fault_kind[j] = TX_FAULT_NONE;
        if ((state[k] == TX_ALIGN || state[k] == TX_WAIT) && tx_cgs_disparity_errors[j] > 0)
          tx_cgs_disparity_errors[j]--;

        // Send whole words of zeros on request. The receiver leaves them with
        // negative running disparity, and so does the transmitter.
        if (tx_code_errors[j] > 0) begin
          word = '0;
          rd_positive[j] = 0;
          tx_code_errors[j]--;
        end
        history[j][slot(cycle)] = word;
      end

      if (state[k] == TX_ALIGN) state_cycles[k]++;
      if (state[k] == TX_ILAS) ilas_word[k]++;
      if (state[k] == TX_DATA) data_word[k]++;
    end

    // apply lane skew and the board's lane order
    lanes = '0;
    for (int lane = 0; lane < 16; lane++) begin
      pair = {history[lane][slot(cycle - tx_word_skew[lane])],
              history[lane][slot(cycle - tx_word_skew[lane] - 1)]};
      pair = pair >> (40 - tx_bit_offset[lane]);
      lanes[40 * lane_map[lane] +: 40] = pair[39:0];
    end
    lane_data <= lanes;
  end

endmodule
