// Lane receiver

module jrx_lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        test_enable,
  input  logic [39:0] lane_word,
  input  logic [3:0]  mf_cycles,
  input  logic        sync_released,
  output logic [31:0] data,
  output logic        data_valid,
  output logic        cgs,
  output logic        ilas_done,
  output logic        code_error,
  output logic        ilas_error,
  output logic        char_error,
  output logic [3:0]  bit_offset,
  output logic [1:0]  octet_phase,
  output logic [4:0]  lid,
  output logic [7:0]  fchk
);

  logic [39:0] code_groups;
  logic        skip_set;
  logic        skip_value;
  logic        phase_step;
  logic        step_next;
  logic [1:0]  phase_next;
  logic        skip_bad_neg;
  logic        skip_bad_pos;
  logic [31:0] octets;
  logic [3:0]  control;
  logic [3:0]  invalid;
  logic [3:0]  comma;
  logic        user_data;
  logic        cgs_next;
  logic        ilas_started;

  // History, comma search and alignment
  jrx_lane_align u_align (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .test_enable (test_enable),
    .lane_word   (lane_word),
    .hold        (cgs),
    .hold_next   (cgs_next),
    .started     (ilas_started),
    .octet_phase (octet_phase),
    .phase_step  (phase_step),
    .phase_next  (phase_next),
    .step_next   (step_next),
    .code_groups (code_groups),
    .skip_set    (skip_set),
    .skip_value  (skip_value),
    .skip_bad_neg(skip_bad_neg),
    .skip_bad_pos(skip_bad_pos),
    .bit_offset  (bit_offset)
  );

  // 8b/10b decode
  jrx_lane_decode u_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .test_enable   (test_enable),
    .code_groups   (code_groups),
    .skip_set      (skip_set),
    .skip_value    (skip_value),
    .skip_bad_neg  (skip_bad_neg),
    .skip_bad_pos  (skip_bad_pos),
    .octets        (octets),
    .control       (control),
    .invalid       (invalid),
    .comma         (comma)
  );

  // Code-group sync
  jrx_lane_cgs u_cgs (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .test_enable (test_enable),
    .comma      (comma),
    .invalid    (invalid),
    .cgs        (cgs),
    .cgs_next   (cgs_next),
    .code_error (code_error)
  );

  // ILAS and multiframe position
  jrx_lane_ilas u_ilas (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .test_enable (test_enable),
    .mf_cycles   (mf_cycles),
    .cgs         (cgs),
    .sync_released (sync_released),
    .octets      (octets),
    .control     (control),
    .invalid     (invalid),
    .octet_phase (octet_phase),
    .phase_step  (phase_step),
    .phase_next  (phase_next),
    .step_next   (step_next),
    .started     (ilas_started),
    .user_data   (user_data),
    .ilas_error  (ilas_error),
    .char_error  (char_error),
    .lid         (lid),
    .fchk        (fchk)
  );

  // Descrambling
  jrx_descrambler u_descrambler (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .octets     (octets),
    .user_data  (user_data),
    .data       (data),
    .data_valid (data_valid)
  );

  assign ilas_done = data_valid;

endmodule
