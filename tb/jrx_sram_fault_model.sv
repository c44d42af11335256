// Two-port SRAM model with injectable faults
`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  import jrx_tb_pkg::*;

  logic [31:0] memory [0:255];
  logic [31:0] a_read;
  logic [31:0] b_read;
  string       macro_path;
  int          macro_index;
  int          seen_version;
  sram_fault_t own [$];

  initial begin
    macro_path = $sformatf("%m");
    macro_index = register_sram(macro_path);
    seen_version = -1;
  end

  // select functional or BIST inputs per port
  wire        a_clock  = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_write  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_reads  = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  a_addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask   = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        b_clock  = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_write  = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_reads  = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  b_addr   = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din    = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask   = B_BIST_EN ? B_BIST_BM : B_BM;

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

  // pick up the faults that name this instance
  function automatic void refresh();
    if (seen_version == fault_version) return;
    seen_version = fault_version;
    own.delete();
    foreach (faults[i])
      if (faults[i].path == macro_path) own.push_back(faults[i]);
  endfunction

  function automatic int decode(int address);
    refresh();
    foreach (own[i])
      if (own[i].kind == FAULT_ADDRESS && own[i].address == address)
        return own[i].aggressor_address;
    return address;
  endfunction

  // value the cells keep after a write of wanted over old
  function automatic logic [31:0] stored(int address, logic [31:0] old, logic [31:0] wanted);
    logic [31:0] result;
    int b;
    result = wanted;
    foreach (own[i]) begin
      if (own[i].address != address) continue;
      b = own[i].bit_index;
      case (own[i].kind)
        FAULT_TRANSITION:
          if (old[b] != wanted[b] && wanted[b] == own[i].value[0]) result[b] = old[b];
        FAULT_WRITE_DESTRUCTIVE:
          if (old[b] == wanted[b] && wanted[b] == own[i].value[0]) result[b] = !wanted[b];
        default: ;
      endcase
    end
    foreach (own[i]) begin
      if (own[i].address != address) continue;
      b = own[i].bit_index;
      case (own[i].kind)
        FAULT_STUCK_AT:
          result[b] = own[i].value[0];
        FAULT_COUPLING_WORD:
          if (result[own[i].aggressor_bit] == own[i].aggressor_value[0])
            result[b] = own[i].value[0];
        default: ;
      endcase
    end
    return result;
  endfunction

  // value seen by a read on port A (0) or B (1)
  function automatic logic [31:0] sensed(int address, logic [31:0] cells, int port);
    logic [31:0] result;
    result = cells;
    foreach (own[i]) begin
      if (own[i].address != address) continue;
      case (own[i].kind)
        FAULT_STUCK_AT:
          result[own[i].bit_index] = own[i].value[0];
        FAULT_INCORRECT_READ:
          if (own[i].port == port) result[own[i].bit_index] = own[i].value[0];
        FAULT_READ_DESTRUCTIVE:
          if (cells[own[i].bit_index] == own[i].value[0])
            result[own[i].bit_index] = !own[i].value[0];
        default: ;
      endcase
    end
    return result;
  endfunction

  // cells that a read flips
  function automatic logic [31:0] read_upset(int address, logic [31:0] cells);
    logic [31:0] flips;
    flips = '0;
    foreach (own[i]) begin
      if (own[i].address != address) continue;
      if ((own[i].kind == FAULT_READ_DESTRUCTIVE || own[i].kind == FAULT_DECEPTIVE_READ) &&
          cells[own[i].bit_index] == own[i].value[0])
        flips[own[i].bit_index] = 1'b1;
    end
    return flips;
  endfunction

  // coupling from an aggressor cell into another word, or -1
  function automatic int victim_of(int address, logic [31:0] old, logic [31:0] written,
                                   output int victim_bit, output logic victim_value);
    int a;
    victim_bit = 0;
    victim_value = 1'b0;
    foreach (own[i]) begin
      if (own[i].kind != FAULT_COUPLING_CELLS || own[i].aggressor_address != address) continue;
      a = own[i].aggressor_bit;
      if (old[a] != written[a] && written[a] == own[i].aggressor_value[0]) begin
        victim_bit = own[i].bit_index;
        victim_value = own[i].value[0];
        return own[i].address;
      end
    end
    return -1;
  endfunction

  // Hold the BIST_EN rule of the macro's datasheet, section Operation
  // Tables: no read or write in the cycle before or after a BIST_EN change,
  // with MEN and BIST_MEN both at 0. The edges on either side of a change are
  // the last one that takes the old BIST_EN and the first that takes the new.
  // A port is judged only once an edge has found BIST_EN and both enables at
  // 0, because its pins hold random values until the design's reset acts.
  logic a_bist_en_q;
  logic b_bist_en_q;
  logic [1:0] a_enables_q;
  logic [1:0] b_enables_q;
  bit a_clocked = 0;
  bit b_clocked = 0;

  always @(posedge a_clock) begin
    if (a_clocked && A_BIST_EN !== a_bist_en_q && ({A_MEN, A_BIST_MEN} !== 2'b00 || a_enables_q !== 2'b00))
      fail($sformatf("%s: port A BIST_EN changed from %b to %b with MEN and BIST_MEN %b at the edge before and %b at the edge after",
                     macro_path, a_bist_en_q, A_BIST_EN, a_enables_q, {A_MEN, A_BIST_MEN}));
    a_bist_en_q = A_BIST_EN;
    a_enables_q = {A_MEN, A_BIST_MEN};
    if (A_BIST_EN === 1'b0 && a_enables_q === 2'b00) a_clocked = 1;
  end

  always @(posedge b_clock) begin
    if (b_clocked && B_BIST_EN !== b_bist_en_q && ({B_MEN, B_BIST_MEN} !== 2'b00 || b_enables_q !== 2'b00))
      fail($sformatf("%s: port B BIST_EN changed from %b to %b with MEN and BIST_MEN %b at the edge before and %b at the edge after",
                     macro_path, b_bist_en_q, B_BIST_EN, b_enables_q, {B_MEN, B_BIST_MEN}));
    b_bist_en_q = B_BIST_EN;
    b_enables_q = {B_MEN, B_BIST_MEN};
    if (B_BIST_EN === 1'b0 && b_enables_q === 2'b00) b_clocked = 1;
  end

  // port A
  always @(posedge a_clock) begin
    int address;
    int victim;
    int victim_bit;
    logic victim_value;
    logic [31:0] word;
    if (a_enable && a_write) begin
      address = decode(int'(a_addr));
      word = stored(address, memory[address], (memory[address] & ~a_mask) | (a_din & a_mask));
      memory[address] <= word;
      victim = victim_of(address, memory[address], word, victim_bit, victim_value);
      if (victim >= 0) memory[victim][victim_bit] <= victim_value;
      if (a_reads) a_read <= word;
    end else if (a_enable && a_reads) begin
      address = decode(int'(a_addr));
      a_read <= sensed(address, memory[address], 0);
      word = read_upset(address, memory[address]);
      if (word != '0) memory[address] <= memory[address] ^ word;
    end
  end

  // port B
  always @(posedge b_clock) begin
    int address;
    int victim;
    int victim_bit;
    logic victim_value;
    logic [31:0] word;
    if (b_enable && b_write) begin
      address = decode(int'(b_addr));
      word = stored(address, memory[address], (memory[address] & ~b_mask) | (b_din & b_mask));
      memory[address] <= word;
      victim = victim_of(address, memory[address], word, victim_bit, victim_value);
      if (victim >= 0) memory[victim][victim_bit] <= victim_value;
      if (b_reads) b_read <= word;
    end else if (b_enable && b_reads) begin
      address = decode(int'(b_addr));
      b_read <= sensed(address, memory[address], 1);
      word = read_upset(address, memory[address]);
      if (word != '0) memory[address] <= memory[address] ^ word;
    end
  end

endmodule
