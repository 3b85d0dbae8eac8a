// AXI4-Lite slave

module rlu_axi_slave (
  input  wire        axi_clk,
  input  wire        axi_reset_n,
  input  wire        core_reset_n,
  input  wire        core_request_n,
  input  wire        scan_en,
  input  wire        s_axi_awvalid,
  output reg         s_axi_awready,
  input  wire [15:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output reg         s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output reg         s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output reg         s_axi_arready,
  input  wire [15:0] s_axi_araddr,
  output reg         s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg  [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output reg         request_number,
  output reg         request_write,
  output wire [15:0] request_addr,
  output wire [31:0] request_wdata,
  input  wire        response_number,
  input  wire        response_error,
  input  wire [31:0] response_rdata
);

  reg        aw_held;
  reg        w_held;
  reg        ar_held;
  reg        write_error;
  reg        read_error;
  reg        read_first;
  reg        busy;
  reg        bresp_error;
  reg        rresp_error;
  reg [15:0] aw_addr;
  reg [31:0] w_data;
  reg [15:0] ar_addr;
  wire       aw_clk;
  wire       w_clk;
  wire       ar_clk;
  wire       rdata_clk;

  // Handshakes
  wire aw_fire = s_axi_awvalid & s_axi_awready;
  wire w_fire = s_axi_wvalid & s_axi_wready;
  wire ar_fire = s_axi_arvalid & s_axi_arready;
  wire b_taken = s_axi_bvalid & s_axi_bready;
  wire r_taken = s_axi_rvalid & s_axi_rready;

  // Hold the accepted address and data
  rlu_clock_gate u_aw_gate (
    .clk         (axi_clk),
    .enable      (aw_fire),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  rlu_clock_gate u_w_gate (
    .clk         (axi_clk),
    .enable      (w_fire),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  rlu_clock_gate u_ar_gate (
    .clk         (axi_clk),
    .enable      (ar_fire),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always @(posedge aw_clk)
    aw_addr <= s_axi_awaddr;

  always @(posedge w_clk)
    w_data <= s_axi_wdata;

  always @(posedge ar_clk)
    ar_addr <= s_axi_araddr;

  // Answer from the core, or abort in a core reset
  wire write_complete = aw_held & w_held;
  wire answered = busy & core_reset_n & (response_number == request_number);
  wire abort = busy & ~core_reset_n;
  wire done = answered | abort;
  wire done_error = abort | response_error;

  // Refuse a doomed transfer that was never posted
  wire write_reject = write_complete & (write_error | ~core_reset_n) & ~(busy & request_write);
  wire read_reject = ar_held & (read_error | ~core_reset_n) & ~(busy & ~request_write);

  wire write_answer = (done & request_write) | write_reject;
  wire read_answer = (done & ~request_write) | read_reject;

  // Post the older transfer, the write when both came at one edge
  wire write_go = write_complete & ~write_error & ~(ar_held & read_first);
  wire read_go = ar_held & ~read_error & (read_first | ~write_complete | write_error);
  wire post = ~busy & core_reset_n & (write_go | read_go);

  // Next state of the channels
  wire aw_held_next = (aw_held | aw_fire) & ~write_answer;
  wire w_held_next = (w_held | w_fire) & ~write_answer;
  wire ar_held_next = (ar_held | ar_fire) & ~read_answer;
  wire bvalid_next = write_answer | (s_axi_bvalid & ~b_taken);
  wire rvalid_next = read_answer | (s_axi_rvalid & ~r_taken);

  // The ready outputs are registers on axi_clk. They fall at the first
  // axi_clk edge that sees the core reset's request, one clk cycle before the
  // reset takes effect, and rise again at the first one after its release. A
  // transfer accepted at the edge at which they fall is answered SLVERR
  always @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
      s_axi_awready <= ~aw_held_next & ~bvalid_next & core_reset_n & core_request_n;
      s_axi_wready <= ~w_held_next & ~bvalid_next & core_reset_n & core_request_n;
      s_axi_arready <= ~ar_held_next & ~rvalid_next & core_reset_n & core_request_n;
    end
  end

  // Doom a transfer met by a strobe other than all ones or by a core reset
  always @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_error <= 1'b0;
      read_error <= 1'b0;
    end else begin
      write_error <= (write_error | (w_fire & (s_axi_wstrb != 4'hf))
                      | (~core_reset_n & (aw_held | w_held | aw_fire | w_fire))) & ~write_answer;
      read_error <= (read_error | (~core_reset_n & (ar_held | ar_fire))) & ~read_answer;
    end
  end

  // Order a read against the write
  always @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n)
      read_first <= 1'b0;
    else if (ar_fire)
      read_first <= ~((aw_held | aw_fire) & (w_held | w_fire));
    else if (write_answer)
      read_first <= 1'b1;
  end

  // Track the posted request
  always @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n)
      busy <= 1'b0;
    else if (post)
      busy <= 1'b1;
    else if (done)
      busy <= 1'b0;
  end

  // Post to the core
  // These registers feed the core, so the slave's reset clears them through
  // the D input and every change that they make is timed on both clocks
  always @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      request_number <= 1'b0;
      request_write <= 1'b0;
    end else if (post) begin
      request_number <= ~request_number;
      request_write <= write_go;
    end
  end

  assign request_addr = request_write ? aw_addr : ar_addr;
  assign request_wdata = w_data;

  // Responses
  always @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n)
      bresp_error <= 1'b0;
    else if (write_answer)
      bresp_error <= write_reject | done_error;
  end

  always @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n)
      rresp_error <= 1'b0;
    else if (read_answer)
      rresp_error <= read_reject | done_error;
  end

  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rresp = {rresp_error, 1'b0};

  // Keep the gate open in reset, so that the reset value also loads at a
  // clock edge in a simulation whose reset starts low and never falls
  rlu_clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (read_answer | ~axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk or negedge axi_reset_n) begin
    if (!axi_reset_n)
      s_axi_rdata <= 32'd0;
    else if (read_reject | done_error)
      s_axi_rdata <= 32'd0;
    else
      s_axi_rdata <= response_rdata;
  end

endmodule
