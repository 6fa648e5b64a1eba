// March C- sequencer, one read or write per cycle:
// up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
module dpd_mbist_march #(
  parameter int ADDR_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  stop,

  output logic                  busy,
  output logic                  write,
  output logic                  read,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic                  data
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                  running;
  logic [2:0]            element;
  logic                  second;
  logic [ADDR_WIDTH-1:0] address;

  logic                  down;
  logic                  single;
  logic                  read_op;
  logic                  last_op;
  logic                  last_address;

  // elements 0 and 5 have one operation, the others a read then a write
  assign down = element == 3'd3 || element == 3'd4;
  assign single = element == 3'd0 || element == LAST_ELEMENT;
  assign read_op = element != 3'd0 && !second;
  assign last_op = single || second;
  assign last_address = down ? address == '0 : address == '1;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      running <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (running) begin
      second <= !last_op;
      if (last_op) begin
        if (!last_address) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
        end
      end
    end
  end

  // Odd elements write ones and read zeros, even elements the opposite.
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      write <= 1'b0;
      read <= 1'b0;
    end else begin
      write <= running & ~read_op & ~start;
      read <= running & read_op & ~start;
    end
  end

  always_ff @(posedge clk) begin
    addr <= address;
    data <= read_op ? ~element[0] : element[0];
  end

  assign busy = running | write | read;

endmodule
