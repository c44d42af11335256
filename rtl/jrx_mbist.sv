// Memory BIST controller, March SS

module jrx_mbist #(
  parameter int MACROS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mode,
  input  logic                   scan_en,
  input  logic                   test_enable,
  output logic                   bist_en,
  output logic                   bist_a_men,
  output logic                   bist_a_wen,
  output logic                   bist_a_ren,
  output logic [7:0]             bist_a_addr,
  output logic [31:0]            bist_a_din,
  output logic                   bist_b_men,
  output logic                   bist_b_wen,
  output logic                   bist_b_ren,
  output logic [7:0]             bist_b_addr,
  output logic [31:0]            bist_b_din,
  input  logic [MACROS*32-1:0]   a_dout,
  input  logic [MACROS*32-1:0]   b_dout,
  output logic                   done,
  output logic                   fail,
  output logic [MACROS-1:0]      macro_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE,
    DRAIN,
    FINISHED
  } state_t;

  state_t      state;
  logic        wait_count;
  logic        port;
  logic [2:0]  background;
  logic [2:0]  element;
  logic [7:0]  address_count;
  logic [2:0]  operation;

  logic        single_op;
  logic        last_operation;
  logic        last_address;
  logic        last_element;
  logic        last_background;
  logic        descending;
  logic        write_op;
  logic        invert;
  logic [7:0]  address;
  logic        checkerboard;
  logic [31:0] data;

  logic        port_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;

  logic [2:0]  background_q;
  logic        flip_q;
  logic        check_1;
  logic        check_2;
  logic        port_1;
  logic        port_2;
  logic [2:0]  background_1;
  logic [2:0]  background_2;
  logic        flip_1;
  logic        flip_2;
  logic [31:0] expected;

  logic                 control_open;
  logic                 control_clk;
  logic                 capture_clk;
  logic [MACROS*32-1:0] a_capture;
  logic [MACROS*32-1:0] b_capture;

  // background patterns
  function automatic logic [31:0] pattern(input logic [2:0] index);
    case (index)
      3'd1:    pattern = 32'h5555_5555;
      3'd2:    pattern = 32'h3333_3333;
      3'd3:    pattern = 32'h0F0F_0F0F;
      3'd4:    pattern = 32'h00FF_00FF;
      3'd5:    pattern = 32'h0000_FFFF;
      default: pattern = 32'h0000_0000;
    endcase
  endfunction

  // decode the march position
  assign single_op       = (element == 3'd0) || (element == 3'd5);
  assign last_operation  = single_op || (operation == 3'd4);
  assign last_address    = (address_count == 8'hFF);
  assign last_element    = (element == 3'd5);
  assign last_background = (background == 3'd5);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign address         = descending ? ~address_count : address_count;

  // M0 writes, M5 reads, M1 to M4 are r r w r w
  assign write_op     = (element == 3'd0) || (!single_op && ((operation == 3'd2) || (operation == 3'd4)));
  assign invert       = ((element == 3'd2) || (element == 3'd4)) ^ (!single_op && (operation == 3'd4));
  assign checkerboard = (background == 3'd1) && address[0];
  assign data         = pattern(background) ^ {32{invert ^ checkerboard}};

  // Gate the controller's clock with the mode. Out of BIST every register
  // here holds its value, since the mode changes only under reset. Like every
  // bank gate, it is also open while its registers' reset is asserted, so
  // that they take the reset on a clock edge in simulation too.
  assign control_open = mode || !rst_n;

  jrx_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_open),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // The macro allows no access in the cycle before or after a BIST_EN change.
  // Every MEN stays low for two cycles on each side, so that the rule holds
  // whichever edge the macro takes as the change.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      wait_count    <= 1'b0;
      port          <= 1'b0;
      background    <= 3'd0;
      element       <= 3'd0;
      address_count <= 8'h00;
      operation     <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (mode) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          wait_count <= !wait_count;
          if (wait_count) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!last_operation) begin
            operation <= operation + 3'd1;
          end else begin
            operation     <= 3'd0;
            address_count <= address_count + 8'h01;
            if (last_address) begin
              element <= last_element ? 3'd0 : element + 3'd1;
              if (last_element) begin
                background <= last_background ? 3'd0 : background + 3'd1;
                if (last_background) begin
                  port <= 1'b1;
                  if (port) begin
                    state <= LEAVE;
                  end
                end
              end
            end
          end
        end
        LEAVE: begin
          wait_count <= !wait_count;
          if (wait_count) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          wait_count <= !wait_count;
          if (wait_count) begin
            state <= FINISHED;
          end
        end
        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // register the macro controls
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en      <= 1'b0;
      bist_a_men   <= 1'b0;
      bist_b_men   <= 1'b0;
      port_q       <= 1'b0;
      wen_q        <= 1'b0;
      ren_q        <= 1'b0;
      address_q    <= 8'h00;
      data_q       <= 32'h0000_0000;
      background_q <= 3'd0;
      flip_q       <= 1'b0;
    end else begin
      bist_en    <= (state == ENTER) || (state == RUN) || (state == LEAVE);
      bist_a_men <= (state == RUN) && !port;
      bist_b_men <= (state == RUN) && port;
      if (state == RUN) begin
        port_q       <= port;
        wen_q        <= write_op;
        ren_q        <= !write_op;
        address_q    <= address;
        data_q       <= data;
        background_q <= background;
        flip_q       <= invert ^ checkerboard;
      end
    end
  end

  // share the address and data registers between the ports
  assign bist_a_wen  = wen_q;
  assign bist_a_ren  = ren_q;
  assign bist_a_addr = address_q;
  assign bist_a_din  = data_q;
  assign bist_b_wen  = wen_q;
  assign bist_b_ren  = ren_q;
  assign bist_b_addr = address_q;
  assign bist_b_din  = data_q;

  // carry the read descriptor to the captured data
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1      <= 1'b0;
      check_2      <= 1'b0;
      port_1       <= 1'b0;
      port_2       <= 1'b0;
      background_1 <= 3'd0;
      background_2 <= 3'd0;
      flip_1       <= 1'b0;
      flip_2       <= 1'b0;
    end else begin
      check_1 <= (bist_a_men || bist_b_men) && ren_q;
      check_2 <= check_1;
      if ((bist_a_men || bist_b_men) && ren_q) begin
        port_1       <= port_q;
        background_1 <= background_q;
        flip_1       <= flip_q;
      end
      if (check_1) begin
        port_2       <= port_1;
        background_2 <= background_1;
        flip_2       <= flip_1;
      end
    end
  end

  assign expected = pattern(background_2) ^ {32{flip_2}};

  // Gate the capture clock with the mode, so that the capture registers hold
  // still in func mode while the buffers stream. The gate adds no logic ahead
  // of them, where the SRAM read leaves little of the cycle.
  jrx_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (mode),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // capture the read data straight from the macro pins
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_capture <= '0;
      b_capture <= '0;
    end else begin
      a_capture <= a_dout;
      b_capture <= b_dout;
    end
  end

  // compare and keep the failing macros
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_fail <= '0;
    end else if (check_2) begin
      for (int m = 0; m < MACROS; m++) begin
        if ((port_2 ? b_capture[32*m +: 32] : a_capture[32*m +: 32]) != expected) begin
          macro_fail[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= (state == FINISHED);
      fail <= (state == FINISHED) && (|macro_fail);
    end
  end

endmodule
