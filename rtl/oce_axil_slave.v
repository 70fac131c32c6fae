// AXI4-Lite slave
module oce_axil_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,

    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output reg         s_axil_wready,
    output reg  [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output reg  [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,

    output reg         bus_req,
    output reg         bus_write,
    output reg  [11:0] bus_addr,
    output reg  [31:0] bus_wdata,
    output reg  [3:0]  bus_wstrb,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,
    input  wire        bus_error
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] RESPOND = 2'd2;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg [1:0]  state;
    reg        aw_full;
    reg        w_full;
    reg        ar_full;
    reg [11:0] aw_addr;
    reg [31:0] w_data;
    reg [3:0]  w_strb;
    reg [11:0] ar_addr;

    wire core_up;
    wire aw_take;
    wire w_take;
    wire ar_take;
    wire write_held;
    wire start;
    wire start_write;
    wire start_read;
    wire finish;
    wire b_done;
    wire r_done;
    wire aw_full_next;
    wire w_full_next;
    wire ar_full_next;
    wire idle_next;

    assign core_up = core_rst_n;

    // Channel handshakes
    assign aw_take = s_axil_awvalid & s_axil_awready;
    assign w_take = s_axil_wvalid & s_axil_wready;
    assign ar_take = s_axil_arvalid & s_axil_arready;
    assign b_done = s_axil_bvalid & s_axil_bready;
    assign r_done = s_axil_rvalid & s_axil_rready;

    // Start one transaction at a time, writes first. A new request waits
    // until the registers have dropped the previous acknowledge.
    assign write_held = aw_full & w_full;
    assign start = (state == IDLE) & (write_held | ar_full) & ~bus_ack;
    assign start_write = start & write_held;
    assign start_read = start & ~write_held;
    assign finish = (state == REQUEST) & (bus_ack | ~core_up);

    // Next occupancy of the holding registers
    assign aw_full_next = (aw_full & ~start_write) | aw_take;
    assign w_full_next = (w_full & ~start_write) | w_take;
    assign ar_full_next = (ar_full & ~start_read) | ar_take;
    assign idle_next = (state == IDLE) & ~start;

    // Registered readies. While the clk domain is in reset only the
    // missing half of a held write is taken, so that it can be answered.
    always @(posedge clk) begin
        if (!rst_n) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_arready <= 1'b0;
        end else begin
            s_axil_awready <= ~aw_full_next & (core_up | w_full_next);
            s_axil_wready <= ~w_full_next & (core_up | aw_full_next);
            s_axil_arready <= ~ar_full_next & ~aw_full_next & ~w_full_next & idle_next & core_up;
        end
    end

    // Hold the write address and data
    always @(posedge clk) begin
        if (!rst_n) begin
            aw_full <= 1'b0;
            aw_addr <= 12'd0;
        end else begin
            aw_full <= aw_full_next;
            if (aw_take) begin
                aw_addr <= s_axil_awaddr;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            w_full <= 1'b0;
            w_data <= 32'd0;
            w_strb <= 4'd0;
        end else begin
            w_full <= w_full_next;
            if (w_take) begin
                w_data <= s_axil_wdata;
                w_strb <= s_axil_wstrb;
            end
        end
    end

    // Hold the read address
    always @(posedge clk) begin
        if (!rst_n) begin
            ar_full <= 1'b0;
            ar_addr <= 12'd0;
        end else begin
            ar_full <= ar_full_next;
            if (ar_take) begin
                ar_addr <= s_axil_araddr;
            end
        end
    end

    // Sequence the request
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start && core_up) begin
                        state <= REQUEST;
                    end else if (start) begin
                        state <= RESPOND;
                    end
                end
                REQUEST: begin
                    if (finish) begin
                        state <= RESPOND;
                    end
                end
                RESPOND: begin
                    if (b_done || r_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Present the request to the registers, held until acknowledged. It
    // is dropped when the clk domain enters reset, and the answer is SLVERR.
    always @(posedge clk) begin
        if (!rst_n) begin
            bus_req <= 1'b0;
            bus_write <= 1'b0;
            bus_addr <= 12'd0;
            bus_wdata <= 32'd0;
            bus_wstrb <= 4'd0;
        end else begin
            if (start) begin
                bus_req <= core_up;
                bus_write <= write_held;
                bus_addr <= write_held ? aw_addr : ar_addr;
                bus_wdata <= w_data;
                bus_wstrb <= w_strb;
            end else if (finish) begin
                bus_req <= 1'b0;
            end
        end
    end

    // Write response
    always @(posedge clk) begin
        if (!rst_n) begin
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= OKAY;
        end else if (b_done) begin
            s_axil_bvalid <= 1'b0;
        end else if (start_write && !core_up) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= SLVERR;
        end else if (finish && bus_write) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= (bus_error || !core_up) ? SLVERR : OKAY;
        end
    end

    // Read response
    always @(posedge clk) begin
        if (!rst_n) begin
            s_axil_rvalid <= 1'b0;
            s_axil_rresp <= OKAY;
            s_axil_rdata <= 32'd0;
        end else if (r_done) begin
            s_axil_rvalid <= 1'b0;
        end else if (start_read && !core_up) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= SLVERR;
            s_axil_rdata <= 32'd0;
        end else if (finish && !bus_write) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= (bus_error || !core_up) ? SLVERR : OKAY;
            s_axil_rdata <= (bus_error || !core_up) ? 32'd0 : bus_rdata;
        end
    end

endmodule
