`timescale 1ns/1ps
// ------------------------------------------------------------------
// reset_tb.sv
// Four-state reset of the final netlist
// ------------------------------------------------------------------

module reset_tb #(
    parameter int VCS = 3
);

    localparam int PORTS  = 8;
    localparam int CHAINS = 32;

    localparam realtime CLK_PERIOD     = 0.7407ns;
    localparam realtime REG_CLK_PERIOD = 5ns;
    localparam realtime REG_OFFSET     = 1.1ns;

    // Resets are held for the minimum of the interface specification,
    // section 3. Outputs are checked once both synchronizers of either
    // domain and the cycle that takes the reset have passed.
    localparam int RESET_REG_CYCLES  = 4;
    localparam int SETTLE_REG_CYCLES = 3;
    localparam int CHECK_REG_CYCLES  = 400;

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------

    logic                          clk     = 1'b0;
    logic                          reg_clk = 1'b0;
    logic                          rst_n;
    logic                          reg_rst_n;
    logic                          scan_en;
    logic                          scan_mode;
    logic [CHAINS-1:0]             scan_in;
    wire  [CHAINS-1:0]             scan_out;

    logic [PORTS-1:0]              lnk_valid;
    logic [PORTS-1:0]              lnk_head;
    logic [PORTS-1:0]              lnk_tail;
    logic [PORTS-1:0][2:0]         lnk_vc;
    logic [PORTS-1:0][255:0]       lnk_data;
    logic [PORTS-1:0]              lnk_idle;
    wire  [PORTS-1:0][VCS-1:0]     lnk_credit;
    wire  [PORTS-1:0][VCS-1:0]     sa_req;
    wire  [PORTS-1:0][VCS-1:0]     sa_req_more;
    wire  [PORTS-1:0][3*VCS-1:0]   sa_req_port;
    wire  [PORTS-1:0][VCS-1:0]     sa_req_class;
    logic [PORTS-1:0]              sa_gnt;
    logic [PORTS-1:0][2:0]         sa_gnt_vc;
    wire  [PORTS-1:0]              xb_valid;
    wire  [PORTS-1:0]              xb_head;
    wire  [PORTS-1:0]              xb_tail;
    wire  [PORTS-1:0][2:0]         xb_vc;
    wire  [PORTS-1:0][255:0]       xb_data;

    logic                          csr_req;
    logic                          csr_we;
    logic [15:0]                   csr_addr;
    logic [31:0]                   csr_wdata;
    wire                           csr_ack;
    wire  [31:0]                   csr_rdata;
    wire                           csr_err;
    wire                           csr_irq;

    palmas_rtr dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .lnk0_valid       (lnk_valid[0]),
        .lnk0_head        (lnk_head[0]),
        .lnk0_tail        (lnk_tail[0]),
        .lnk0_vc          (lnk_vc[0]),
        .lnk0_data        (lnk_data[0]),
        .lnk0_idle        (lnk_idle[0]),
        .lnk0_credit      (lnk_credit[0]),
        .sa0_req          (sa_req[0]),
        .sa0_req_more     (sa_req_more[0]),
        .sa0_req_port     (sa_req_port[0]),
        .sa0_req_class    (sa_req_class[0]),
        .sa0_gnt          (sa_gnt[0]),
        .sa0_gnt_vc       (sa_gnt_vc[0]),
        .xb0_valid        (xb_valid[0]),
        .xb0_head         (xb_head[0]),
        .xb0_tail         (xb_tail[0]),
        .xb0_vc           (xb_vc[0]),
        .xb0_data         (xb_data[0]),
        .lnk1_valid       (lnk_valid[1]),
        .lnk1_head        (lnk_head[1]),
        .lnk1_tail        (lnk_tail[1]),
        .lnk1_vc          (lnk_vc[1]),
        .lnk1_data        (lnk_data[1]),
        .lnk1_idle        (lnk_idle[1]),
        .lnk1_credit      (lnk_credit[1]),
        .sa1_req          (sa_req[1]),
        .sa1_req_more     (sa_req_more[1]),
        .sa1_req_port     (sa_req_port[1]),
        .sa1_req_class    (sa_req_class[1]),
        .sa1_gnt          (sa_gnt[1]),
        .sa1_gnt_vc       (sa_gnt_vc[1]),
        .xb1_valid        (xb_valid[1]),
        .xb1_head         (xb_head[1]),
        .xb1_tail         (xb_tail[1]),
        .xb1_vc           (xb_vc[1]),
        .xb1_data         (xb_data[1]),
        .lnk2_valid       (lnk_valid[2]),
        .lnk2_head        (lnk_head[2]),
        .lnk2_tail        (lnk_tail[2]),
        .lnk2_vc          (lnk_vc[2]),
        .lnk2_data        (lnk_data[2]),
        .lnk2_idle        (lnk_idle[2]),
        .lnk2_credit      (lnk_credit[2]),
        .sa2_req          (sa_req[2]),
        .sa2_req_more     (sa_req_more[2]),
        .sa2_req_port     (sa_req_port[2]),
        .sa2_req_class    (sa_req_class[2]),
        .sa2_gnt          (sa_gnt[2]),
        .sa2_gnt_vc       (sa_gnt_vc[2]),
        .xb2_valid        (xb_valid[2]),
        .xb2_head         (xb_head[2]),
        .xb2_tail         (xb_tail[2]),
        .xb2_vc           (xb_vc[2]),
        .xb2_data         (xb_data[2]),
        .lnk3_valid       (lnk_valid[3]),
        .lnk3_head        (lnk_head[3]),
        .lnk3_tail        (lnk_tail[3]),
        .lnk3_vc          (lnk_vc[3]),
        .lnk3_data        (lnk_data[3]),
        .lnk3_idle        (lnk_idle[3]),
        .lnk3_credit      (lnk_credit[3]),
        .sa3_req          (sa_req[3]),
        .sa3_req_more     (sa_req_more[3]),
        .sa3_req_port     (sa_req_port[3]),
        .sa3_req_class    (sa_req_class[3]),
        .sa3_gnt          (sa_gnt[3]),
        .sa3_gnt_vc       (sa_gnt_vc[3]),
        .xb3_valid        (xb_valid[3]),
        .xb3_head         (xb_head[3]),
        .xb3_tail         (xb_tail[3]),
        .xb3_vc           (xb_vc[3]),
        .xb3_data         (xb_data[3]),
        .lnk4_valid       (lnk_valid[4]),
        .lnk4_head        (lnk_head[4]),
        .lnk4_tail        (lnk_tail[4]),
        .lnk4_vc          (lnk_vc[4]),
        .lnk4_data        (lnk_data[4]),
        .lnk4_idle        (lnk_idle[4]),
        .lnk4_credit      (lnk_credit[4]),
        .sa4_req          (sa_req[4]),
        .sa4_req_more     (sa_req_more[4]),
        .sa4_req_port     (sa_req_port[4]),
        .sa4_req_class    (sa_req_class[4]),
        .sa4_gnt          (sa_gnt[4]),
        .sa4_gnt_vc       (sa_gnt_vc[4]),
        .xb4_valid        (xb_valid[4]),
        .xb4_head         (xb_head[4]),
        .xb4_tail         (xb_tail[4]),
        .xb4_vc           (xb_vc[4]),
        .xb4_data         (xb_data[4]),
        .lnk5_valid       (lnk_valid[5]),
        .lnk5_head        (lnk_head[5]),
        .lnk5_tail        (lnk_tail[5]),
        .lnk5_vc          (lnk_vc[5]),
        .lnk5_data        (lnk_data[5]),
        .lnk5_idle        (lnk_idle[5]),
        .lnk5_credit      (lnk_credit[5]),
        .sa5_req          (sa_req[5]),
        .sa5_req_more     (sa_req_more[5]),
        .sa5_req_port     (sa_req_port[5]),
        .sa5_req_class    (sa_req_class[5]),
        .sa5_gnt          (sa_gnt[5]),
        .sa5_gnt_vc       (sa_gnt_vc[5]),
        .xb5_valid        (xb_valid[5]),
        .xb5_head         (xb_head[5]),
        .xb5_tail         (xb_tail[5]),
        .xb5_vc           (xb_vc[5]),
        .xb5_data         (xb_data[5]),
        .lnk6_valid       (lnk_valid[6]),
        .lnk6_head        (lnk_head[6]),
        .lnk6_tail        (lnk_tail[6]),
        .lnk6_vc          (lnk_vc[6]),
        .lnk6_data        (lnk_data[6]),
        .lnk6_idle        (lnk_idle[6]),
        .lnk6_credit      (lnk_credit[6]),
        .sa6_req          (sa_req[6]),
        .sa6_req_more     (sa_req_more[6]),
        .sa6_req_port     (sa_req_port[6]),
        .sa6_req_class    (sa_req_class[6]),
        .sa6_gnt          (sa_gnt[6]),
        .sa6_gnt_vc       (sa_gnt_vc[6]),
        .xb6_valid        (xb_valid[6]),
        .xb6_head         (xb_head[6]),
        .xb6_tail         (xb_tail[6]),
        .xb6_vc           (xb_vc[6]),
        .xb6_data         (xb_data[6]),
        .lnk7_valid       (lnk_valid[7]),
        .lnk7_head        (lnk_head[7]),
        .lnk7_tail        (lnk_tail[7]),
        .lnk7_vc          (lnk_vc[7]),
        .lnk7_data        (lnk_data[7]),
        .lnk7_idle        (lnk_idle[7]),
        .lnk7_credit      (lnk_credit[7]),
        .sa7_req          (sa_req[7]),
        .sa7_req_more     (sa_req_more[7]),
        .sa7_req_port     (sa_req_port[7]),
        .sa7_req_class    (sa_req_class[7]),
        .sa7_gnt          (sa_gnt[7]),
        .sa7_gnt_vc       (sa_gnt_vc[7]),
        .xb7_valid        (xb_valid[7]),
        .xb7_head         (xb_head[7]),
        .xb7_tail         (xb_tail[7]),
        .xb7_vc           (xb_vc[7]),
        .xb7_data         (xb_data[7]),
        .csr_req          (csr_req),
        .csr_we           (csr_we),
        .csr_addr         (csr_addr),
        .csr_wdata        (csr_wdata),
        .csr_ack          (csr_ack),
        .csr_rdata        (csr_rdata),
        .csr_err          (csr_err),
        .csr_irq          (csr_irq)
    );

    // ------------------------------------------------------------------
    // Outputs left unchecked
    // ------------------------------------------------------------------

    // xb{p}_data  flit data, qualified by xb{p}_valid and held from a last flit
    // xb{p}_head  flag of the flit on xb{p}_data, held like the data
    // xb{p}_tail  flag of the flit on xb{p}_data, held like the data
    // xb{p}_vc    VC of the flit on xb{p}_data, held like the data
    // scan_out    last flop of each chain, of any register, used in shift only

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // The clocks start low without an event, and reg_clk is offset so
    // that the two never share an edge.
    initial begin
        forever begin
            #(CLK_PERIOD / 2) clk = ~clk;
        end
    end

    initial begin
        #(REG_OFFSET);
        forever begin
            #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
        end
    end

    // ------------------------------------------------------------------
    // Unknown outputs
    // ------------------------------------------------------------------

    bit       checking;
    int       start_unknowns;
    int       credit_pulses;
    int       core_checks;
    int       reg_checks;
    int       unknown_count;
    realtime  unknown_since [string];

    task automatic note(bit unknown, string name);
        if (!unknown) begin
            return;
        end
        if (!unknown_since.exists(name)) begin
            unknown_since[name] = $realtime;
        end
        unknown_count++;
    endtask

    // A first count shows that the run starts from unknown state, and
    // the credit pulses after reset show the ports running.
    initial begin
        @(negedge clk);
        for (int p = 0; p < PORTS; p++) begin
            start_unknowns += $countbits({lnk_credit[p], sa_req[p], sa_req_more[p], sa_req_class[p],
                                          sa_req_port[p], xb_valid[p]}, 1'bx, 1'bz);
        end
    end

    always @(negedge clk) begin
        if (checking) begin
            core_checks++;
            for (int p = 0; p < PORTS; p++) begin
                credit_pulses += $countones(lnk_credit[p]);
                for (int v = 0; v < VCS; v++) begin
                    note($isunknown(lnk_credit[p][v]), $sformatf("lnk%0d_credit[%0d]", p, v));
                    note($isunknown(sa_req[p][v]), $sformatf("sa%0d_req[%0d]", p, v));
                    note($isunknown(sa_req_more[p][v]), $sformatf("sa%0d_req_more[%0d]", p, v));
                    note($isunknown(sa_req_class[p][v]), $sformatf("sa%0d_req_class[%0d]", p, v));
                end
                for (int b = 0; b < 3 * VCS; b++) begin
                    note($isunknown(sa_req_port[p][b]), $sformatf("sa%0d_req_port[%0d]", p, b));
                end
                note($isunknown(xb_valid[p]), $sformatf("xb%0d_valid", p));
            end
        end
    end

    // The register port in its own domain. Read data is 0 outside the
    // acknowledge cycle, so it is checked too.
    always @(negedge reg_clk) begin
        if (checking) begin
            reg_checks++;
            note($isunknown(csr_ack), "csr_ack");
            note($isunknown(csr_err), "csr_err");
            note($isunknown(csr_irq), "csr_irq");
            for (int b = 0; b < 32; b++) begin
                note($isunknown(csr_rdata[b]), $sformatf("csr_rdata[%0d]", b));
            end
        end
    end

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    initial begin
        realtime reset_length;
        real     reset_ns;
        reset_length = RESET_REG_CYCLES * REG_CLK_PERIOD;
        $timeformat(-9, 2, " ns", 0);
        if ($value$plusargs("reset_ns=%f", reset_ns)) begin
            reset_length = reset_ns * 1ns;
        end

        scan_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        lnk_valid = '0;
        lnk_head  = '0;
        lnk_tail  = '0;
        lnk_vc    = '0;
        lnk_data  = '0;
        lnk_idle  = '0;
        sa_gnt    = '0;
        sa_gnt_vc = '0;
        csr_req   = 1'b0;
        csr_we    = 1'b0;
        csr_addr  = '0;
        csr_wdata = '0;

        #(reset_length);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        $display("resets released at %0t after %0t; %0d core control output bits were unknown at the first clk edge",
                 $realtime, reset_length, start_unknowns);

        #(SETTLE_REG_CYCLES * REG_CLK_PERIOD);
        checking = 1;
        $display("outputs checked from %0t for %0d reg_clk cycles", $realtime, CHECK_REG_CYCLES);
        #(CHECK_REG_CYCLES * REG_CLK_PERIOD);
        checking = 0;
        $display("%0d credit pulses on %0d ports while checked", credit_pulses, PORTS);

        foreach (unknown_since[name]) begin
            $error("%s unknown from %0t", name, unknown_since[name]);
        end
        if (core_checks == 0 || reg_checks == 0) begin
            $error("no output was checked");
            $display("FAIL reset: no output was checked");
        end else if (unknown_count != 0) begin
            $display("FAIL reset: %0d control output bits unknown after reset, in %0d samples over %0d clk and %0d reg_clk cycles",
                     unknown_since.num(), unknown_count, core_checks, reg_checks);
        end else begin
            $display("PASS reset: no control output unknown over %0d clk and %0d reg_clk cycles after reset",
                     core_checks, reg_checks);
        end
        $finish;
    end

endmodule
