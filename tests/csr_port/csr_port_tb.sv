`timescale 1ns/1ps
// ------------------------------------------------------------------
// csr_port_tb.sv
// Back-to-back register accesses at the pins
// ------------------------------------------------------------------

module csr_port_tb #(
    parameter int VCS = 3
);

    localparam int PORTS  = 8;
    localparam int CHAINS = 32;

    // Register port clock settings. The first pair is the specification's,
    // at which the cycle counts of the register port are checked as well.
    // The others take the core clock down to one edge a register cycle and
    // the register clock up, so that a handshake closes some register
    // cycles after its csr_ack.
    localparam int SETTINGS = 5;

    localparam realtime CLK_PERIODS     [SETTINGS] = '{0.7407ns, 1.9ns, 3.3ns, 4.7ns, 0.7407ns};
    localparam realtime REG_CLK_PERIODS [SETTINGS] = '{5ns,      5ns,   5ns,   5ns,   2.1ns};

    localparam realtime REG_OFFSET        = 1.1ns;
    localparam int      RESET_REG_CYCLES  = 8;
    localparam int      SETTLE_REG_CYCLES = 12;
    localparam int      ACCESSES          = 64;
    localparam int      ACCESS_TIMEOUT    = 200;
    localparam int      FIRST_ACK_CYCLE   = 4;
    localparam int      BACK_TO_BACK      = 6;

    // register map
    localparam logic [15:0] ID          = 16'h0000;
    localparam logic [15:0] EPOCH       = 16'h0004;
    localparam logic [15:0] DIM         = 16'h0008;
    localparam logic [15:0] OLD_PACKETS = 16'h002C;
    localparam logic [15:0] QUIESCED    = 16'h0030;
    localparam logic [15:0] ERRORS      = 16'h0040;

    localparam int CONFIGS = 6;

    // DIM, COORD, TWIST, PATCH, DATELINE and REPATCH
    localparam logic [31:0] CONFIG_MASKS [CONFIGS] = '{32'h777, 32'hFFF, 32'hFF, 32'hFFF, 32'h7, 32'hFF};

    localparam int UNMAPPED = 6;

    localparam logic [15:0] UNMAPPED_ADDRESSES [UNMAPPED] = '{16'h0034, 16'h0038, 16'h003C, 16'h0060, 16'h0400,
                                                              16'hFFFC};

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
    // Clocks
    // ------------------------------------------------------------------

    // The periods change only while both resets are held.
    realtime clk_period     = CLK_PERIODS[0];
    realtime reg_clk_period = REG_CLK_PERIODS[0];

    initial begin
        forever begin
            #(clk_period / 2) clk = ~clk;
        end
    end

    initial begin
        #(REG_OFFSET);
        forever begin
            #(reg_clk_period / 2) reg_clk = ~reg_clk;
        end
    end

    // ------------------------------------------------------------------
    // Register contents
    // ------------------------------------------------------------------

    typedef struct packed {
        logic        we;
        logic [15:0] address;
        logic [31:0] wdata;
    } access_t;

    logic [31:0] configs [CONFIGS];
    logic [3:0]  revision;

    function automatic logic [31:0] dim_value();
        logic [31:0] value;
        value        = $urandom;
        value[2:0]   = 3'($urandom_range(0, 4));
        value[6:4]   = 3'($urandom_range(0, 4));
        value[10:8]  = 3'($urandom_range(0, 4));
        return value;
    endfunction

    // Address bits 1 and 0 are ignored, so they are drawn too.
    function automatic access_t next_access();
        access_t access;
        int      kind;
        int      index;
        kind  = $urandom_range(0, 11);
        index = $urandom_range(0, CONFIGS - 1);
        access.we      = 1'b0;
        access.wdata   = $urandom;
        access.address = DIM + 16'(4 * index);
        case (kind)
            0, 1, 2, 3: begin
                access.we = 1'b1;
                if (index == 0) begin
                    access.wdata = dim_value();
                end
            end
            4, 5, 6, 7: begin
            end
            8: begin
                access.address = $urandom_range(0, 1) ? ID : ($urandom_range(0, 1) ? EPOCH : OLD_PACKETS);
            end
            9: begin
                access.we      = 1'($urandom);
                access.address = UNMAPPED_ADDRESSES[$urandom_range(0, UNMAPPED - 1)];
            end
            10: begin
                access.we      = 1'b1;
                access.address = $urandom_range(0, 1) ? ID : ($urandom_range(0, 1) ? OLD_PACKETS : QUIESCED);
            end
            default: begin
                access.we      = 1'($urandom);
                access.address = ERRORS + 16'(4 * $urandom_range(0, PORTS - 1));
            end
        endcase
        access.address[1:0] = 2'($urandom);
        return access;
    endfunction

    // Expected csr_rdata and csr_err of an access, with a write taken into
    // the registers. No traffic runs, so the epoch, the old packet count
    // and every error count stay 0.
    function automatic logic [32:0] respond(access_t access);
        logic [15:0] word;
        int          index;
        word = {access.address[15:2], 2'b00};
        if (word >= DIM && word < DIM + 16'(4 * CONFIGS)) begin
            index = (word - DIM) / 4;
            if (access.we) begin
                configs[index] = access.wdata & CONFIG_MASKS[index];
                return {1'b0, 32'h0};
            end
            return {1'b0, configs[index]};
        end
        if (word >= ERRORS && word < ERRORS + 16'(4 * PORTS)) begin
            return {1'b0, 32'h0};
        end
        if (word == ID || word == OLD_PACKETS || word == QUIESCED) begin
            if (access.we) begin
                return {1'b1, 32'h0};
            end
            if (word == ID) begin
                return {1'b0, 16'h5254, 8'h0, revision, 4'(VCS)};
            end
            return {1'b0, 32'h0};
        end
        if (word == EPOCH) begin
            return {1'b0, 32'h0};
        end
        return {1'b1, 32'h0};
    endfunction

    // ------------------------------------------------------------------
    // Checks at the pins
    // ------------------------------------------------------------------

    bit      checking;
    bit      latency_checked;
    int      errors;
    int      setting_errors;
    int      cycle;
    int      accesses_done;
    int      reads_done;
    int      writes_done;
    int      refused_done;
    bit      open;
    bit      first_of_chain;
    bit      acknowledged;
    access_t current;
    int      presented_cycle;
    int      last_ack_cycle;
    bit      ack_before;

    task automatic fail(string message);
        errors++;
        setting_errors++;
        if (setting_errors <= 3) begin
            $error("%s", message);
        end
    endtask

    // Outputs are sampled in the middle of the register cycle.
    always @(negedge reg_clk) begin
        logic [32:0] expected;
        cycle++;
        if (checking) begin
            if ($isunknown({csr_ack, csr_err, csr_rdata})) begin
                fail($sformatf("register port output unknown at %0t", $realtime));
            end else if (csr_ack) begin
                if (ack_before) begin
                    fail($sformatf("csr_ack longer than one cycle at %0t", $realtime));
                end else if (!open) begin
                    fail($sformatf("csr_ack without an open access at %0t", $realtime));
                end else begin
                    expected = respond(current);
                    if ({csr_err, csr_rdata} !== expected) begin
                        fail($sformatf("%s %h at %0t: csr_err %b csr_rdata %h, expected %b %h",
                                       current.we ? "write" : "read", current.address, $realtime,
                                       csr_err, csr_rdata, expected[32], expected[31:0]));
                    end
                    if (latency_checked && first_of_chain && cycle - presented_cycle != FIRST_ACK_CYCLE) begin
                        fail($sformatf("first csr_ack of a chain %0d cycles after csr_req was taken, expected %0d",
                                       cycle - presented_cycle, FIRST_ACK_CYCLE));
                    end
                    if (latency_checked && !first_of_chain && cycle - last_ack_cycle != BACK_TO_BACK) begin
                        fail($sformatf("csr_ack %0d cycles after the one before at %0t, expected %0d",
                                       cycle - last_ack_cycle, $realtime, BACK_TO_BACK));
                    end
                    accesses_done++;
                    reads_done    += !current.we;
                    writes_done   += current.we;
                    refused_done  += expected[32];
                end
                open           = 0;
                first_of_chain = 0;
                acknowledged   = 1;
                last_ack_cycle = cycle;
            end else if (csr_err || csr_rdata != '0) begin
                fail($sformatf("csr_err %b csr_rdata %h outside an acknowledge at %0t", csr_err, csr_rdata, $realtime));
            end
        end
        ack_before = csr_ack;
    end

    // ------------------------------------------------------------------
    // Access chain
    // ------------------------------------------------------------------

    // Each access is presented at the rising edge that ends its
    // predecessor's csr_ack cycle, with csr_req kept at 1, so it is there
    // in the cycle after csr_ack. The port takes it by the next edge when
    // idle, so from idle csr_ack is counted from the cycle that follows
    // that edge.
    task automatic run_chain();
        access_t access;
        int      waited;
        first_of_chain = 1;
        @(posedge reg_clk);
        for (int k = 0; k < ACCESSES; k++) begin
            access          = next_access();
            csr_req        <= 1'b1;
            csr_we         <= access.we;
            csr_addr       <= access.address;
            csr_wdata      <= access.wdata;
            current         = access;
            open            = 1;
            acknowledged    = 0;
            presented_cycle = cycle + 1;
            waited          = 0;
            do begin
                @(posedge reg_clk);
                waited++;
            end while (!acknowledged && waited < ACCESS_TIMEOUT);
            if (!acknowledged) begin
                fail($sformatf("%s %h not acknowledged in %0d cycles", access.we ? "write" : "read", access.address,
                               ACCESS_TIMEOUT));
                break;
            end
        end
        csr_req   <= 1'b0;
        csr_we    <= 1'($urandom);
        csr_addr  <= 16'($urandom);
        csr_wdata <= $urandom;
        open = 0;

        // no acknowledge after the chain
        repeat (ACCESS_TIMEOUT / 4) @(posedge reg_clk);
    endtask

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    initial begin
        int seed;
        $timeformat(-9, 3, " ns", 0);
        seed     = 1;
        revision = '0;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("revision=%d", revision));
        void'($urandom(seed));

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

        for (int s = 0; s < SETTINGS; s++) begin
            setting_errors = 0;

            // both resets over the change of clocks
            @(negedge reg_clk);
            checking  = 0;
            rst_n     = 1'b0;
            reg_rst_n = 1'b0;
            clk_period     = CLK_PERIODS[s];
            reg_clk_period = REG_CLK_PERIODS[s];
            repeat (RESET_REG_CYCLES) @(negedge reg_clk);
            rst_n     = 1'b1;
            reg_rst_n = 1'b1;
            foreach (configs[i]) begin
                configs[i] = '0;
            end
            repeat (SETTLE_REG_CYCLES) @(negedge reg_clk);

            checking        = 1;
            latency_checked = (s == 0);
            accesses_done   = 0;
            run_chain();
            $display("clk %0t reg_clk %0t: %0d accesses back to back (%0d reads, %0d writes, %0d refused), %0d errors%s",
                     clk_period, reg_clk_period, accesses_done, reads_done, writes_done, refused_done, setting_errors,
                     latency_checked ? ", cycle counts checked" : "");
            if (accesses_done != ACCESSES) begin
                fail($sformatf("%0d of %0d accesses acknowledged", accesses_done, ACCESSES));
            end
            reads_done   = 0;
            writes_done  = 0;
            refused_done = 0;
        end

        if (errors != 0) begin
            $display("FAIL register port: %0d errors at the pins over %0d clock settings", errors, SETTINGS);
        end else begin
            $display("PASS register port: %0d accesses back to back at each of %0d clock settings, every response as specified",
                     ACCESSES, SETTINGS);
        end
        $finish;
    end

endmodule
