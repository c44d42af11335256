// Partition registers

module jrx_link_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  reg_address,
  output logic [7:0]  reg_rdata,
  output logic        reg_mapped,
  output logic        reg_writable,

  // link-domain status
  input  logic [3:0]  lane_sync,
  input  logic [3:0]  ilas_done,
  input  logic        lanes_ready,
  input  logic        released,
  input  logic [3:0]  code_error,
  input  logic [3:0]  ilas_error,
  input  logic [3:0]  char_error,
  input  logic [3:0]  deskew_error,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [3:0]  bist_macro_fail,
  input  logic [15:0] bit_offset,
  input  logic [7:0]  octet_phase,
  input  logic [31:0] fill_at_release,
  input  logic [19:0] lid,
  input  logic [31:0] fchk
);

  localparam logic [7:0] PARTITION_ID = 8'h4C;

  logic [31:0] status;
  logic [31:0] status_sync;
  logic [3:0]  sync_seen;
  logic [3:0]  done_seen;
  logic        released_seen;
  logic [15:0] offset_held;
  logic [7:0]  phase_held;
  logic [31:0] fill_held;
  logic [19:0] lid_held;
  logic [31:0] fchk_held;
  logic [3:0]  lane_sync_sync;
  logic [3:0]  ilas_done_sync;
  logic        released_sync;

  // synchronize the status bits one by one
  assign status = {bist_macro_fail, bist_fail, bist_done,
                   deskew_error, char_error, ilas_error, code_error,
                   released, lanes_ready,
                   ilas_done, lane_sync};

  for (genvar i = 0; i < 32; i++) begin : g_status_sync
    jrx_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (status[i]),
      .q     (status_sync[i])
    );
  end

  assign lane_sync_sync = status_sync[3:0];
  assign ilas_done_sync = status_sync[7:4];
  assign released_sync  = status_sync[9];

  // The multi-bit values are stable in the link domain for as long as their
  // synchronized flag is 1: bit offset with code-group sync, octet phase, LID
  // and FCHK with ILAS done, the fill with the release. Each is captured once
  // at the rising edge of its flag, which arrives two ring cycles after the
  // value settled, and reads as 0 while the flag is 0. The ILAS values also
  // read as 0 while code-group sync is 0: after a loss of sync the ILAS-done
  // flag falls two link cycles after the sync flag and crosses on its own, so
  // clearing both halves of LANE_ALIGN on the sync flag keeps the octet phase
  // from being read beside a cleared bit offset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_seen     <= 4'h0;
      done_seen     <= 4'h0;
      released_seen <= 1'b0;
    end else begin
      sync_seen     <= lane_sync_sync;
      done_seen     <= ilas_done_sync;
      released_seen <= released_sync;
    end
  end

  // capture the lane values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_held <= 16'h0;
      phase_held  <= 8'h0;
      lid_held    <= 20'h0;
      fchk_held   <= 32'h0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!lane_sync_sync[l]) begin
          offset_held[4*l +: 4] <= 4'h0;
        end else if (!sync_seen[l]) begin
          offset_held[4*l +: 4] <= bit_offset[4*l +: 4];
        end
        if (!ilas_done_sync[l] || !lane_sync_sync[l]) begin
          phase_held[2*l +: 2] <= 2'd0;
          lid_held[5*l +: 5]   <= 5'd0;
          fchk_held[8*l +: 8]  <= 8'h00;
        end else if (!done_seen[l]) begin
          phase_held[2*l +: 2] <= octet_phase[2*l +: 2];
          lid_held[5*l +: 5]   <= lid[5*l +: 5];
          fchk_held[8*l +: 8]  <= fchk[8*l +: 8];
        end
      end
    end
  end

  // capture the fills at the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_held <= 32'h0;
    end else if (!released_sync) begin
      fill_held <= 32'h0;
    end else if (!released_seen) begin
      fill_held <= fill_at_release;
    end
  end

  // decode the read
  assign reg_writable = 1'b0;

  always_comb begin
    reg_rdata  = 8'h00;
    reg_mapped = 1'b1;
    case (reg_address)
      8'h00:   reg_rdata = PARTITION_ID;
      8'h01:   reg_rdata = status_sync[7:0];
      8'h02:   reg_rdata = {6'b000000, status_sync[9:8]};
      8'h03:   reg_rdata = {4'h0, status_sync[13:10]};
      8'h04:   reg_rdata = {4'h0, status_sync[17:14]};
      8'h05:   reg_rdata = {4'h0, status_sync[21:18]};
      8'h06:   reg_rdata = {4'h0, status_sync[25:22]};
      8'h07:   reg_rdata = {status_sync[31:28], 2'b00, status_sync[27:26]};
      8'h10:   reg_rdata = {2'b00, phase_held[1:0], offset_held[3:0]};
      8'h11:   reg_rdata = fill_held[7:0];
      8'h12:   reg_rdata = {3'b000, lid_held[4:0]};
      8'h13:   reg_rdata = fchk_held[7:0];
      8'h14:   reg_rdata = {2'b00, phase_held[3:2], offset_held[7:4]};
      8'h15:   reg_rdata = fill_held[15:8];
      8'h16:   reg_rdata = {3'b000, lid_held[9:5]};
      8'h17:   reg_rdata = fchk_held[15:8];
      8'h18:   reg_rdata = {2'b00, phase_held[5:4], offset_held[11:8]};
      8'h19:   reg_rdata = fill_held[23:16];
      8'h1A:   reg_rdata = {3'b000, lid_held[14:10]};
      8'h1B:   reg_rdata = fchk_held[23:16];
      8'h1C:   reg_rdata = {2'b00, phase_held[7:6], offset_held[15:12]};
      8'h1D:   reg_rdata = fill_held[31:24];
      8'h1E:   reg_rdata = {3'b000, lid_held[19:15]};
      8'h1F:   reg_rdata = fchk_held[31:24];
      default: reg_mapped = 1'b0;
    endcase
  end

endmodule
