// Four-state reset testbench

`timescale 1ns/1ps

module oce_fourstate_tb;

  localparam int RESET_CYCLES = 8;

  logic clk;
  logic rst_n;
  logic axi_rst_n;
  logic [127:0] link_rx_data;
  logic link_rx_valid;
  logic link_rx_last;
  logic link_rx_ready;
  logic [127:0] link_tx_data;
  logic link_tx_valid;
  logic link_tx_last;
  logic link_tx_ready;
  logic [63:0] mc_cmd_data;
  logic mc_cmd_valid;
  logic mc_cmd_ready;
  logic [127:0] mc_wdata;
  logic mc_wdata_valid;
  logic mc_wdata_last;
  logic mc_wdata_ready;
  logic [127:0] mc_rdata;
  logic [5:0] mc_rdata_tag;
  logic mc_rdata_valid;
  logic mc_rdata_last;
  logic mc_rdata_ready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic axi_clk_phase;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  oce_endpoint dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .link_rx_data(link_rx_data),
    .link_rx_valid(link_rx_valid),
    .link_rx_last(link_rx_last),
    .link_rx_ready(link_rx_ready),
    .link_tx_data(link_tx_data),
    .link_tx_valid(link_tx_valid),
    .link_tx_last(link_tx_last),
    .link_tx_ready(link_tx_ready),
    .mc_cmd_data(mc_cmd_data),
    .mc_cmd_valid(mc_cmd_valid),
    .mc_cmd_ready(mc_cmd_ready),
    .mc_wdata(mc_wdata),
    .mc_wdata_valid(mc_wdata_valid),
    .mc_wdata_last(mc_wdata_last),
    .mc_wdata_ready(mc_wdata_ready),
    .mc_rdata(mc_rdata),
    .mc_rdata_tag(mc_rdata_tag),
    .mc_rdata_valid(mc_rdata_valid),
    .mc_rdata_last(mc_rdata_last),
    .mc_rdata_ready(mc_rdata_ready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .axi_clk_phase(axi_clk_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns;
  int cycle;
  int error_count;
  bit checking;
  string phase_name;

  // Clock
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Every control output must be 0 or 1
  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      check_known(link_rx_ready, "link_rx_ready");
      check_known(link_tx_valid, "link_tx_valid");
      check_known(link_tx_last, "link_tx_last");
      check_known(mc_cmd_valid, "mc_cmd_valid");
      check_known(mc_wdata_valid, "mc_wdata_valid");
      check_known(mc_wdata_last, "mc_wdata_last");
      check_known(mc_rdata_ready, "mc_rdata_ready");
      check_known(s_axil_awready, "s_axil_awready");
      check_known(s_axil_wready, "s_axil_wready");
      check_known(s_axil_bvalid, "s_axil_bvalid");
      check_known(s_axil_arready, "s_axil_arready");
      check_known(s_axil_rvalid, "s_axil_rvalid");
      check_known(irq, "irq");
      check_known(axi_clk_phase, "axi_clk_phase");
      if (s_axil_bvalid === 1'b1 && (!known(s_axil_bresp[0]) || !known(s_axil_bresp[1]))) begin
        report("s_axil_bresp", s_axil_bresp[0]);
      end
      if (s_axil_rvalid === 1'b1 && (!known(s_axil_rresp[0]) || !known(s_axil_rresp[1]))) begin
        report("s_axil_rresp", s_axil_rresp[0]);
      end
      for (int n = 0; n < 8; n++) begin
        check_known(scan_out[n], "scan_out");
      end
    end
  end

  function automatic void check_known(input logic value, input string name);
    if (!known(value)) begin
      report(name, value);
    end
  endfunction

  function automatic void report(input string name, input logic value);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR cycle %0d, %0s: %0s is %b", cycle, phase_name, name, value);
    end
  endfunction

  // Resets
  task automatic clk_edge(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_reset(input bit clk_domain, input bit axi_domain, input string name);
    phase_name = name;
    $display("cycle %0d: %0s", cycle, name);
    @(posedge clk);
    rst_n <= !clk_domain;
    axi_rst_n <= !axi_domain;
    clk_edge(RESET_CYCLES);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    clk_edge(5);
  endtask

  // Read one register, following axi_clk_phase and judging each handshake by the values before the edge
  logic snap_arready;
  logic snap_rvalid;

  always @(posedge clk) begin
    snap_arready <= s_axil_arready;
    snap_rvalid <= s_axil_rvalid;
  end

  task automatic axi_read(input logic [11:0] addr);
    int waited;

    waited = 0;
    do begin
      @(negedge clk);
    end while (axi_clk_phase !== 1'b1);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (waited < 100) begin
      @(negedge clk);
      waited++;
      if (axi_clk_phase === 1'b1 && s_axil_arvalid && snap_arready === 1'b1) begin
        s_axil_arvalid = 1'b0;
      end else if (axi_clk_phase === 1'b1 && !s_axil_arvalid && snap_rvalid === 1'b1) begin
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (waited >= 100) begin
      error_count++;
      $display("ERROR cycle %0d, %0s: read of %h not answered", cycle, phase_name, addr);
    end
  endtask

  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    link_rx_data = '0;
    link_rx_valid = 1'b0;
    link_rx_last = 1'b0;
    link_tx_ready = 1'b1;
    mc_cmd_ready = 1'b1;
    mc_wdata_ready = 1'b1;
    mc_rdata = '0;
    mc_rdata_tag = '0;
    mc_rdata_valid = 1'b0;
    mc_rdata_last = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    error_count = 0;
    checking = 1'b0;
    phase_name = "start";

    // Run a few cycles from the unknown state
    clk_edge(3);

    // Reset both domains, then each alone, then both again
    pulse_reset(1'b1, 1'b1, "both resets from the unknown state");
    checking <= 1'b1;
    clk_edge(2 * 96);
    axi_read(12'h004);
    pulse_reset(1'b1, 1'b0, "rst_n alone");
    clk_edge(2 * 96);
    axi_read(12'h004);
    pulse_reset(1'b0, 1'b1, "axi_rst_n alone");
    clk_edge(2 * 96);
    axi_read(12'h004);
    pulse_reset(1'b1, 1'b1, "both resets together");
    clk_edge(2 * 96);
    axi_read(12'h004);

    $display("%0d cycles, %0d unknown control outputs", cycle, error_count);
    if (error_count == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
      $error("%0d unknown control outputs after reset", error_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5000.0);
    $display("FOURSTATE FAIL");
    $error("watchdog: run still going at 5 us");
    $finish;
  end

endmodule
