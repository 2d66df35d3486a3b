// ==========================================================================
// fcu_mbist.sv : March C- test of the four banks
// ==========================================================================

module fcu_mbist (
  input  logic             clk,
  input  logic             rst_n,

  // control port
  input  logic             bist_start,
  output logic             bist_busy,
  output logic [3:0]       bist_fail,
  output logic             bist_hold,

  // bank pins
  output logic             test_enable,
  output logic             test_write,
  output logic [7:0]       test_address,
  output logic             test_data,
  input  logic [3:0][63:0] read_data
);

  logic       start;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       issued;
  logic       compare;
  logic       expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= bist_start;
    end
  end

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0

  logic running;
  logic has_write;
  logic down;
  logic read_now;
  logic read_value;
  logic last_address;

  assign running      = bist_busy && !issued;
  assign has_write    = (element != 3'd5);
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign read_now     = (element != 3'd0) && !second;
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);

  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      address <= 8'd0;
      second  <= 1'b0;
    end else if (running) begin
      if (read_now && has_write) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_address) begin
          element <= element + 1'b1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
        end else begin
          address <= down ? (address - 1'b1) : (address + 1'b1);
        end
      end
    end
  end

  assign test_enable  = running;
  assign test_write   = !read_now;
  assign test_address = address;
  assign test_data    = (element == 3'd1) || (element == 3'd3);

  // --------------------------------------------------------------------------
  // Compare and status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    expected <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      issued    <= 1'b0;
      compare   <= 1'b0;
      bist_fail <= '0;
    end else begin
      compare <= running && read_now;
      if (start) begin
        bist_busy <= 1'b1;
        issued    <= 1'b0;
        bist_fail <= '0;
      end else begin
        if (running && read_now && last_address && (element == 3'd5)) begin
          issued <= 1'b1;
        end
        if (issued && compare) begin
          bist_busy <= 1'b0;
        end
        for (int b = 0; b < 4; b++) begin
          if (compare && (read_data[b] != {64{expected}})) begin
            bist_fail[b] <= 1'b1;
          end
        end
      end
    end
  end

  assign bist_hold = start || bist_busy;

endmodule
