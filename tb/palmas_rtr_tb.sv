`timescale 1ns/1ps
// ------------------------------------------------------------------
// palmas_rtr_tb.sv
// Self-checking top-level testbench of Palmas-RTR
// ------------------------------------------------------------------

module palmas_rtr_tb;

  // ------------------------------------------------------------------
  // Sizes, limits and register map
  // ------------------------------------------------------------------

  localparam int PORTS         = 8;
  localparam int MAX_VCS       = 6;
  localparam int SLOTS         = 128;
  localparam int CASE_COUNT    = 11;
  localparam int MODEL_COUNT   = 2;
  localparam int CASE_WORDS    = 528;
  localparam int ROUTE_BASE    = 16;
  localparam int ERROR_LIMIT   = 20;
  localparam int RING          = 256;
  localparam int DIRECTED_RING = 2048;

  localparam int ROUTE_LATENCY_LIMIT = 5;
  localparam int RESET_SETTLE        = 5;
  localparam int CREDIT_LAG          = 3;
  localparam int RESET_CREDIT_LAG    = 10;
  localparam int IDLE_CREDIT_LAG     = 8;
  localparam int IDLE_GRACE          = 0;
  localparam int BUFFERED_LAG        = 2;
  localparam int ACCESS_CYCLE_LIMIT  = 5;
  localparam int RESET_MIN_PS        = 20000;
  localparam int IRQ_RETURN_CYCLES   = 12;

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_EPOCH       = 16'h0004;
  localparam logic [15:0] REG_DIM         = 16'h0008;
  localparam logic [15:0] REG_COORD       = 16'h000C;
  localparam logic [15:0] REG_TWIST       = 16'h0010;
  localparam logic [15:0] REG_PATCH       = 16'h0014;
  localparam logic [15:0] REG_DATELINE    = 16'h0018;
  localparam logic [15:0] REG_REPATCH     = 16'h001C;
  localparam logic [15:0] REG_COMMAND     = 16'h0020;
  localparam logic [15:0] REG_STATUS      = 16'h0024;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0028;
  localparam logic [15:0] REG_OLD_PACKETS = 16'h002C;
  localparam logic [15:0] REG_QUIESCED    = 16'h0030;
  localparam logic [15:0] REG_ERRORS      = 16'h0040;

  localparam logic [31:0] STATUS_REBUILD_BUSY = 32'h0000_0001;
  localparam logic [31:0] STATUS_DRAIN_BUSY   = 32'h0000_0002;
  localparam logic [31:0] STATUS_EMPTY        = 32'h0000_0004;
  localparam logic [31:0] STATUS_REBUILD_DONE = 32'h0000_0100;
  localparam logic [31:0] STATUS_SWAP_DONE    = 32'h0000_0200;

  // partner modes
  localparam int MODE_SATURATE = 0;
  localparam int MODE_REACTIVE = 1;
  localparam int MODE_LOCKSTEP = 2;

  // allocator policies
  localparam int POLICY_RANDOM = 0;
  localparam int POLICY_STICKY = 1;

  // packet epochs
  localparam int EPOCH_CURRENT = 0;
  localparam int EPOCH_BOTH    = 1;

  // link and grant faults
  localparam int LINK_BAD_VC       = 1;
  localparam int LINK_NO_CREDIT    = 2;
  localparam int LINK_WHILE_IDLE   = 3;
  localparam int GRANT_NO_REQUEST  = 1;
  localparam int GRANT_REPEAT      = 2;
  localparam int GRANT_BAD_VC      = 3;
  localparam int GRANT_GIVEN_VC    = 4;

  // checks of a register access
  localparam int CHECK_NONE    = 0;
  localparam int CHECK_WRITE   = 1;
  localparam int CHECK_READ    = 2;
  localparam int CHECK_VALUE   = 3;
  localparam int CHECK_REFUSED = 4;

  // table configurations in tests/cases
  localparam int CASE_A  = 0;
  localparam int CASE_B  = 1;
  localparam int CASE_C  = 2;
  localparam int CASE_D0 = 3;
  localparam int CASE_D1 = 4;
  localparam int CASE_E0 = 5;
  localparam int CASE_E1 = 6;
  localparam int CASE_F0 = 7;
  localparam int CASE_F1 = 8;
  localparam int CASE_G0 = 9;
  localparam int CASE_G1 = 10;

  // configurations computed by the bench, one for each table
  localparam int CASE_MODEL = CASE_COUNT;

  // ------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    logic         head;
    logic         tail;
    logic [2:0]   port;
    logic         dateline_class;
    bit           checked;
    bit           epoch;
    int           sent;
    int           head_sent;
  } flit_t;

  typedef struct {
    int vc;
    int length;
    int group;
    bit local_port;
    bit epoch;
    bit checked;
  } packet_t;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic                 clk;
  logic                 reg_clk;
  logic                 rst_n;
  logic                 reg_rst_n;
  logic                 scan_en;
  logic                 scan_mode;
  logic [31:0]          scan_in;
  wire  [31:0]          scan_out;

  logic                 lnk_valid    [PORTS];
  logic                 lnk_head     [PORTS];
  logic                 lnk_tail     [PORTS];
  logic [2:0]           lnk_vc       [PORTS];
  logic [255:0]         lnk_data     [PORTS];
  logic                 lnk_idle     [PORTS];
  wire  [MAX_VCS-1:0]   lnk_credit   [PORTS];
  wire  [MAX_VCS-1:0]   sa_req       [PORTS];
  wire  [MAX_VCS-1:0]   sa_req_more  [PORTS];
  wire  [3*MAX_VCS-1:0] sa_req_port  [PORTS];
  wire  [MAX_VCS-1:0]   sa_req_class [PORTS];
  logic                 sa_gnt       [PORTS];
  logic [2:0]           sa_gnt_vc    [PORTS];
  wire                  xb_valid     [PORTS];
  wire                  xb_head      [PORTS];
  wire                  xb_tail      [PORTS];
  wire  [2:0]           xb_vc        [PORTS];
  wire  [255:0]         xb_data      [PORTS];

  logic                 csr_req;
  logic                 csr_we;
  logic [15:0]          csr_addr;
  logic [31:0]          csr_wdata;
  wire                  csr_ack;
  wire  [31:0]          csr_rdata;
  wire                  csr_err;
  wire                  csr_irq;

  // The VC-wide outputs are taken at the widest legal VCS and masked
  // with the VCS read from ID, so the bench follows the top's default.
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
  // Bench state
  // ------------------------------------------------------------------

  // run options
  string        test_name;
  int unsigned  seed;
  real          period_ns;
  int           core_half_ps;
  int           trace_port;
  bit           trace_registers;

  // Loop bounds are variables, so the simulator compiles each loop once
  // instead of unrolling it.
  int           port_count;
  int           vc_slots;
  int           data_words;
  int           epoch_count;
  int           endpoint_count;
  int           sweep_steps;
  int           repeats;

  // progress and verdict
  int           cycle;
  int           error_count;
  bit           finished;

  // design size, from ID
  int           vcs;
  bit           vcs_known;
  int           share        [MAX_VCS];
  logic [MAX_VCS-1:0] vc_mask;

  // route tables
  logic [31:0]  case_words   [CASE_COUNT + MODEL_COUNT][CASE_WORDS];
  logic [31:0]  load_buffer  [CASE_WORDS];
  string        case_names   [CASE_COUNT];
  int           table_case   [2];
  bit           current_epoch;

  // traffic knobs, set by the test sequence away from the falling edge of clk
  bit           traffic_on     [PORTS];
  bit           alloc_on       [PORTS];
  logic [MAX_VCS-1:0] vc_use   [PORTS];
  bit           idle_request   [PORTS];
  int           inject_link    [PORTS];
  int           inject_grant   [PORTS];
  int           inject_grant_vc[PORTS];
  bit           link_hold      [PORTS];
  logic [MAX_VCS-1:0] grant_mask [PORTS];
  int           partner_mode;
  int           length_min;
  int           length_max;
  int           send_percent;
  int           grant_percent;
  int           alloc_policy;
  int           epoch_mode;
  bit           valid_only;
  bit           reset_grants;
  bit           reset_carry_on;

  // link partners
  int           partner_credit [PORTS][MAX_VCS];
  int           packet_left    [PORTS][MAX_VCS];
  flit_t        packet_head    [PORTS][MAX_VCS];
  int           flit_serial    [PORTS];

  // Rings are plain arrays with pointers, because the simulator
  // mishandles queues that are written inside loops.
  flit_t        waiting_slot   [PORTS*MAX_VCS][RING];
  int           waiting_first  [PORTS*MAX_VCS];
  int           waiting_count  [PORTS*MAX_VCS];
  int           grant_stamp    [PORTS*MAX_VCS][RING];
  int           stamp_first    [PORTS*MAX_VCS];
  int           stamp_count    [PORTS*MAX_VCS];
  int           initial_owed   [PORTS*MAX_VCS];
  int           initial_stamp  [PORTS*MAX_VCS];
  bit           open_epoch     [PORTS*MAX_VCS][RING];
  int           open_first     [PORTS*MAX_VCS];
  int           open_count     [PORTS*MAX_VCS];
  packet_t      directed_slot  [PORTS][DIRECTED_RING];
  int           directed_first [PORTS];
  int           directed_count [PORTS];

  // scoreboards
  int           latency_start  [PORTS][MAX_VCS];
  int           last_grant     [PORTS][MAX_VCS];
  bit           last_grant_tail[PORTS][MAX_VCS];
  int           delivered      [PORTS];
  int           credit_total   [PORTS][MAX_VCS];
  int           credit_run     [PORTS][MAX_VCS];
  int           credit_last    [PORTS][MAX_VCS];
  int           expected_link  [PORTS];
  int           expected_grant [PORTS];
  int           expected_shadow[PORTS];
  int           expected_route [PORTS];
  int           worst_latency;
  int           latency_samples;
  int           seen_bypass;
  int           seen_refill_collision;
  int           seen_streaming;
  int           seen_one_cycle_gap;

  // crossbar expectations
  flit_t        out_next       [PORTS];
  bit           out_next_valid [PORTS];
  int           out_next_vc    [PORTS];
  flit_t        out_now        [PORTS];
  bit           out_now_valid  [PORTS];
  int           out_now_vc     [PORTS];
  bit           last_out_known [PORTS];
  logic         last_out_head  [PORTS];
  logic         last_out_tail  [PORTS];
  logic [2:0]   last_out_vc    [PORTS];
  logic [255:0] last_out_data  [PORTS];

  // allocator
  logic [MAX_VCS-1:0]   request_prev [PORTS];
  logic [MAX_VCS-1:0]   more_prev    [PORTS];
  logic [3*MAX_VCS-1:0] port_prev    [PORTS];
  logic [MAX_VCS-1:0]   class_prev   [PORTS];
  int           grant_prev_vc  [PORTS];
  int           grant_now_vc   [PORTS];
  bit           grant_legal    [PORTS];
  bit           skip_grant     [PORTS];

  // core reset and link idle
  bit           core_down;
  int           core_fall_cycle;
  int           core_rise_cycle;
  int           late_flits     [PORTS];
  int           late_grants    [PORTS];
  bit           idle_now       [PORTS];
  int           idle_rise_cycle[PORTS];

  // register port driver
  bit           job_start;
  bit           job_done;
  bit           job_we;
  logic [15:0]  job_address;
  logic [31:0]  job_wdata;
  int           job_timeout;
  bit           job_keep;
  bit           job_prompt;
  int           job_check;
  bit           job_expect_err;
  logic [31:0]  job_expected;
  logic [31:0]  job_mask;
  logic [31:0]  job_rdata;
  bit           job_err;
  bit           job_acked;
  int           job_cycles;

  // register port monitor
  int           csr_outstanding;
  int           ack_count;
  int           worst_access_cycles;
  realtime      last_ack_time;
  realtime      last_reset_time;
  realtime      reg_fall_time;
  bit           reg_monitor_on;

  // outputs at the end of a reset
  logic [MAX_VCS-1:0]   release_credit [PORTS];
  logic [MAX_VCS-1:0]   release_req    [PORTS];
  logic [MAX_VCS-1:0]   release_more   [PORTS];
  logic [3*MAX_VCS-1:0] release_port   [PORTS];
  logic [MAX_VCS-1:0]   release_class  [PORTS];
  logic                 release_valid  [PORTS];
  logic [34:0]          release_csr;
  bit           prompt_start;

  // software state of the reset runs
  bit           tables_ready;
  int           loaded_case;
  bit           rebuild_open;
  bit           irq_armed;

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  function automatic void fail(string message);
    error_count++;
    $display("ERROR t=%0t cycle=%0d: %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT && !finished) begin
      finished = 1;
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // Table configurations
  // ------------------------------------------------------------------

  function automatic logic [31:0] route_word(int case_index, bit local_port, int group);
    return case_words[case_index][ROUTE_BASE + 256 * local_port + group];
  endfunction

  function automatic bit group_valid(int case_index, int group);
    logic [31:0] word;
    word = route_word(case_index, 0, group);
    return word[4] == 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Route model
  // ------------------------------------------------------------------

  // Own coordinates are taken mod the ring size, as all coordinate
  // arithmetic of route compute is, so COORD may exceed a small ring.
  function automatic int ring_distance(int a, int k);
    int r;
    r = ((a % k) + k) % k;
    return (r < k - r) ? r : k - r;
  endfunction

  // direction and wraparound of a move with a twist into the next dimension
  function automatic void twisted_step(int target, int own, int k, int twist, int next_target, int next_own,
                                       int next_k, output bit plus, output bit wrap);
    int hops;
    bit direct_plus;
    int shift;
    hops = (target > own) ? target - own : own - target;
    direct_plus = target > own;
    shift = direct_plus ? -twist : twist;
    wrap = (k - hops) + ring_distance(next_target - next_own - shift, next_k)
           < hops + ring_distance(next_target - next_own, next_k);
    plus = wrap ? !direct_plus : direct_plus;
  endfunction

  // expected route word of one group, in the format of the case files
  function automatic logic [31:0] model_word(logic [31:0] config_words [5], int group, bit local_port);
    int size_log [3];
    int size [3];
    int own [3];
    int place [3];
    int target [3];
    int used_bits;
    int twist_y;
    int twist_z;
    logic [2:0] dateline;
    bit valid;
    logic [23:0] entry;
    int hops;
    int port;
    bit plus;
    bit wrap;
    bit dateline_class;
    used_bits = 0;
    for (int d = 0; d < 3; d++) begin
      size_log[d] = int'(config_words[0][4*d +: 3]);
      size[d] = 1 << size_log[d];
      own[d] = int'(config_words[1][4*d +: 4]) % size[d];
      place[d] = (group >> used_bits) & (size[d] - 1);
      used_bits += size_log[d];
      target[d] = (place[d] + int'(config_words[3][4*d +: 4])) % size[d];
      dateline[d] = config_words[4][d] && size[d] > 1;
    end
    twist_y = int'(config_words[2][3:0]) % size[1];
    twist_z = int'(config_words[2][7:4]) % size[2];
    valid = used_bits >= 8 || group < (1 << used_bits);
    entry = {valid, dateline, 4'(twist_z), 4'(twist_y), 4'(target[2]), 4'(target[1]), 4'(target[0])};

    dateline_class = 0;
    if (!valid) begin
      return {entry, 3'b000, 1'b1, 1'b0, 3'd6};
    end else if (target[0] != own[0]) begin
      twisted_step(target[0], own[0], size[0], twist_y, target[1], own[1], size[1], plus, wrap);
      port = plus ? 0 : 1;
      dateline_class = wrap && dateline[0];
    end else if (target[1] != own[1]) begin
      twisted_step(target[1], own[1], size[1], twist_z, target[2], own[2], size[2], plus, wrap);
      port = plus ? 2 : 3;
      dateline_class = wrap && dateline[1];
    end else if (target[2] != own[2]) begin
      hops = (target[2] > own[2]) ? target[2] - own[2] : own[2] - target[2];
      wrap = size[2] - hops < hops;
      plus = (target[2] > own[2]) ^ wrap;
      port = plus ? 4 : 5;
      dateline_class = wrap && dateline[2];
    end else begin
      port = local_port ? 7 : 6;
    end
    return {entry, 3'b000, 1'b0, dateline_class, 3'(port)};
  endfunction

  // fill a case slot from register values
  function automatic void model_case(int case_index, logic [31:0] config_words [5]);
    for (int w = 0; w < CASE_WORDS; w++) case_words[case_index][w] = '0;
    for (int w = 0; w < 5; w++) case_words[case_index][w] = config_words[w];
    for (int l = 0; l < 2; l++)
      for (int g = 0; g < 256; g++)
        case_words[case_index][ROUTE_BASE + 256 * l + g] = model_word(config_words, g, 1'(l));
  endfunction

  // the model against every generated case, so that both agree before either is used
  function automatic void check_model();
    logic [31:0] config_words [5];
    logic [31:0] expected;
    logic [31:0] modelled;
    int mismatches;
    for (int i = 0; i < CASE_COUNT; i++) begin
      mismatches = 0;
      for (int w = 0; w < 5; w++) config_words[w] = case_words[i][w];
      for (int l = 0; l < 2; l++)
        for (int g = 0; g < 256; g++) begin
          expected = route_word(i, 1'(l), g);
          modelled = model_word(config_words, g, 1'(l));
          if (modelled !== expected) begin
            if (mismatches == 0)
              fail($sformatf("route model disagrees with case %s, group %0d local %0d: %h, file %h",
                             case_names[i], g, l, modelled, expected));
            mismatches++;
          end
        end
    end
  endfunction

  // ------------------------------------------------------------------
  // Rings
  // ------------------------------------------------------------------

  // flits accepted by a port and not yet granted
  function automatic int waiting_size(int p, int v);
    return waiting_count[p * MAX_VCS + v];
  endfunction

  function automatic flit_t waiting_at(int p, int v, int i);
    int q;
    q = p * MAX_VCS + v;
    return waiting_slot[q][(waiting_first[q] + i) % RING];
  endfunction

  function automatic void waiting_push(int p, int v, flit_t flit);
    int q;
    q = p * MAX_VCS + v;
    waiting_slot[q][(waiting_first[q] + waiting_count[q]) % RING] = flit;
    waiting_count[q]++;
  endfunction

  function automatic flit_t waiting_pop(int p, int v);
    int q;
    flit_t flit;
    q = p * MAX_VCS + v;
    flit = waiting_slot[q][waiting_first[q]];
    waiting_first[q] = (waiting_first[q] + 1) % RING;
    waiting_count[q]--;
    return flit;
  endfunction

  // free slots not yet credited, those of a reset or idle fall first, then one a grant
  function automatic int owed_size(int p, int v);
    return initial_owed[p * MAX_VCS + v] + stamp_count[p * MAX_VCS + v];
  endfunction

  function automatic bit owed_initial_first(int q);
    return initial_owed[q] > 0 && (stamp_count[q] == 0 || initial_stamp[q] <= grant_stamp[q][stamp_first[q]]);
  endfunction

  function automatic int owed_oldest(int p, int v);
    int q;
    q = p * MAX_VCS + v;
    return owed_initial_first(q) ? initial_stamp[q] : grant_stamp[q][stamp_first[q]];
  endfunction

  function automatic void owed_pop(int p, int v);
    int q;
    q = p * MAX_VCS + v;
    if (owed_initial_first(q)) begin
      initial_owed[q]--;
    end else begin
      stamp_first[q] = (stamp_first[q] + 1) % RING;
      stamp_count[q]--;
    end
  endfunction

  function automatic void owed_grant(int p, int v, int c);
    int q;
    q = p * MAX_VCS + v;
    grant_stamp[q][(stamp_first[q] + stamp_count[q]) % RING] = c;
    stamp_count[q]++;
  endfunction

  function automatic void owed_reset(int p, int v, int count, int stamp);
    int q;
    q = p * MAX_VCS + v;
    initial_owed[q] = count;
    initial_stamp[q] = stamp;
    stamp_first[q] = 0;
    stamp_count[q] = 0;
  endfunction

  // epochs of the packets in the unit, from head arrival to tail grant
  function automatic void open_push(int p, int v, bit epoch);
    int q;
    q = p * MAX_VCS + v;
    open_epoch[q][(open_first[q] + open_count[q]) % RING] = epoch;
    open_count[q]++;
  endfunction

  function automatic void open_pop(int p, int v);
    int q;
    q = p * MAX_VCS + v;
    if (open_count[q] == 0) return;
    open_first[q] = (open_first[q] + 1) % RING;
    open_count[q]--;
  endfunction

  function automatic void clear_rings(int p, int v);
    int q;
    q = p * MAX_VCS + v;
    waiting_first[q] = 0;
    waiting_count[q] = 0;
    open_first[q] = 0;
    open_count[q] = 0;
    owed_reset(p, v, 0, 0);
  endfunction

  // packets a run places on a port, sent ahead of random traffic
  function automatic void directed_push(int p, packet_t packet);
    directed_slot[p][(directed_first[p] + directed_count[p]) % DIRECTED_RING] = packet;
    directed_count[p]++;
  endfunction

  function automatic packet_t directed_pop(int p);
    packet_t packet;
    packet = directed_slot[p][directed_first[p]];
    directed_first[p] = (directed_first[p] + 1) % DIRECTED_RING;
    directed_count[p]--;
    return packet;
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // The register clock starts 1.111 ns late, so that none of its edges
  // meets an edge of clk and the bench's two domains never race.
  task automatic run_clocks();
    fork
      forever begin
        #(core_half_ps * 1ps);
        clk = ~clk;
      end
      begin
        #1111ps;
        forever begin
          reg_clk = ~reg_clk;
          #2500ps;
        end
      end
    join_none
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // Engine: link partners, allocator and scoreboards, one call a cycle
  // ------------------------------------------------------------------

  // Inputs change on the falling edge of clk, so the value driven there
  // is the input of the current cycle. Decisions use only outputs of
  // earlier cycles, as registered partners would.
  always @(negedge clk) begin
    if (!finished) engine_cycle();
  end

  function automatic void engine_cycle();
    int c;
    c = cycle;
    track_core_reset(c);
    for (int p = 0; p < port_count; p++) begin
      out_now[p]        = out_next[p];
      out_now_valid[p]  = out_next_valid[p];
      out_now_vc[p]     = out_next_vc[p];
      out_next_valid[p] = 0;
      decide_grant(p);
      track_idle(p, c);
      drive_link(p, c);
      check_outputs(p, c);
      commit_grant(p, c);
      if (p == trace_port) trace_cycle(p, c);
      request_prev[p] = sa_req[p] & vc_mask;
      more_prev[p]    = sa_req_more[p] & vc_mask;
      port_prev[p]    = sa_req_port[p];
      class_prev[p]   = sa_req_class[p] & vc_mask;
    end
  endfunction

  // one line of port state a cycle, for +trace=PORT
  function automatic void trace_cycle(int p, int c);
    $write("trace %0d: link v%b h%b t%b vc%0d g%0d e%b | req %b more %b port %h class %b | gnt %b vc%0d",
           c, lnk_valid[p], lnk_head[p], lnk_tail[p], lnk_vc[p], lnk_data[p][7:0], lnk_data[p][8],
           sa_req[p] & vc_mask, sa_req_more[p] & vc_mask, sa_req_port[p], sa_req_class[p] & vc_mask,
           sa_gnt[p], sa_gnt_vc[p]);
    $write(" | xb v%b vc%0d h%b t%b g%0d | credit %b | waiting", xb_valid[p], xb_vc[p], xb_head[p], xb_tail[p],
           xb_data[p][7:0], lnk_credit[p] & vc_mask);
    for (int v = 0; v < vcs; v++) begin
      $write(" [");
      for (int i = 0; i < waiting_size(p, v); i++)
        $write(" %0d%s", waiting_at(p, v, i).sent, waiting_at(p, v, i).head ? "h" : "");
      $write(" ]");
    end
    $write("\n");
  endfunction

  // core reset
  function automatic void track_core_reset(int c);
    if (rst_n !== 1'b1 && !core_down) begin
      core_down = 1;
      core_fall_cycle = c;
      for (int p = 0; p < port_count; p++) begin
        traffic_on[p] = 0;
        directed_count[p] = 0;
        out_next_valid[p] = 0;
        last_out_known[p] = 0;
        grant_prev_vc[p] = -1;
        skip_grant[p] = 0;
        inject_link[p] = 0;
        inject_grant[p] = 0;
        expected_link[p] = 0;
        expected_grant[p] = 0;
        expected_shadow[p] = 0;
        expected_route[p] = 0;
        late_flits[p] = 0;
        late_grants[p] = 0;
        for (int v = 0; v < vc_slots; v++) begin
          clear_rings(p, v);
          partner_credit[p][v] = 0;
          packet_left[p][v] = 0;
          latency_start[p][v] = -1;
        end
      end
      current_epoch = 0;
    end else if (rst_n === 1'b1 && core_down) begin
      core_down = 0;
      core_rise_cycle = c;
      if (vcs_known)
        for (int p = 0; p < port_count; p++)
          for (int v = 0; v < vcs; v++)
            if (!idle_now[p])
              owed_reset(p, v, share[v], c + RESET_CREDIT_LAG - CREDIT_LAG);
    end
  endfunction

  // link idle, raised only at a packet boundary of every VC
  function automatic void track_idle(int p, int c);
    bit boundary;
    boundary = 1;
    for (int v = 0; v < vc_slots; v++)
      if (packet_left[p][v] != 0) boundary = 0;
    if (idle_request[p] && !idle_now[p] && boundary) begin
      idle_now[p] = 1;
      idle_rise_cycle[p] = c;
      for (int v = 0; v < vc_slots; v++) begin
        partner_credit[p][v] = 0;
        owed_reset(p, v, 0, 0);
      end
    end else if (!idle_request[p] && idle_now[p]) begin
      idle_now[p] = 0;
      if (!core_down)
        for (int v = 0; v < vcs; v++)
          owed_reset(p, v, share[v] - waiting_size(p, v), c + IDLE_CREDIT_LAG - CREDIT_LAG);
    end
    lnk_idle[p] = idle_now[p];
  endfunction

  // allocator decision for this cycle
  function automatic void decide_grant(int p);
    logic [MAX_VCS-1:0] eligible;
    int choice;
    int previous;
    grant_now_vc[p] = -1;
    grant_legal[p] = 0;
    sa_gnt[p] = 0;
    sa_gnt_vc[p] = 3'd0;
    previous = grant_prev_vc[p];

    if (core_down) begin
      if (reset_grants || reset_carry_on) begin
        sa_gnt[p] = 1;
        sa_gnt_vc[p] = 3'($urandom_range(7, 0));
      end
      return;
    end

    // The allocator has not yet seen the reset in the first two cycles
    // after it, so it grants on requests that the reset has cleared.
    if (reset_carry_on && cycle <= core_rise_cycle + 1) begin
      sa_gnt[p] = 1;
      sa_gnt_vc[p] = 3'($urandom_range(7, 0));
      late_grants[p]++;
      return;
    end

    if (inject_grant[p] != 0 && !skip_grant[p]) begin
      choice = -1;
      case (inject_grant[p])
        GRANT_NO_REQUEST:
          for (int v = 0; v < vcs; v++)
            if (!request_prev[p][v] && choice < 0) choice = v;
        GRANT_REPEAT:
          if (previous >= 0 && !more_prev[p][previous]) choice = previous;
        GRANT_GIVEN_VC:
          choice = inject_grant_vc[p];
        default:
          choice = $urandom_range(7, vcs);
      endcase
      if (choice >= 0) begin
        sa_gnt[p] = 1;
        sa_gnt_vc[p] = 3'(choice);
        expected_grant[p]++;
        inject_grant[p] = 0;
        skip_grant[p] = 1;
        return;
      end
    end

    if (skip_grant[p]) begin
      skip_grant[p] = 0;
      return;
    end
    if (!alloc_on[p] || $urandom_range(99, 0) >= grant_percent) return;

    eligible = request_prev[p] & grant_mask[p];
    if (previous >= 0 && !more_prev[p][previous]) eligible[previous] = 1'b0;
    if (eligible == '0) return;

    if (alloc_policy == POLICY_STICKY && previous >= 0 && eligible[previous]) begin
      choice = previous;
    end else begin
      choice = $urandom_range(vcs - 1, 0);
      while (!eligible[choice]) choice = (choice + 1) % vcs;
    end
    grant_now_vc[p] = choice;
    grant_legal[p] = 1;
    sa_gnt[p] = 1;
    sa_gnt_vc[p] = 3'(choice);
  endfunction

  // pop the granted flit and expect it on the crossbar next cycle
  function automatic void commit_grant(int p, int c);
    int v;
    flit_t granted;
    v = grant_now_vc[p];
    grant_prev_vc[p] = v;
    if (v < 0) return;
    if (waiting_size(p, v) == 0) begin
      fail($sformatf("port %0d VC %0d granted by its request but holds no flit", p, v));
      return;
    end
    granted = waiting_pop(p, v);
    if (granted.checked && (port_prev[p][3*v +: 3] != granted.port || class_prev[p][v] != granted.dateline_class))
      fail($sformatf("port %0d VC %0d requested port %0d class %0d, expected port %0d class %0d (group %0d epoch %0d)",
                     p, v, port_prev[p][3*v +: 3], class_prev[p][v], granted.port, granted.dateline_class,
                     granted.data[7:0], granted.epoch));
    out_next[p] = granted;
    out_next_valid[p] = 1;
    out_next_vc[p] = v;
    if (!idle_now[p]) owed_grant(p, v, c);
    if (granted.tail) open_pop(p, v);
    if (last_grant[p][v] == c - 1) seen_streaming++;
    if (granted.head && last_grant[p][v] == c - 2 && last_grant_tail[p][v]) seen_one_cycle_gap++;
    last_grant[p][v] = c;
    last_grant_tail[p][v] = granted.tail;
  endfunction

  // link partner, obeying credits
  function automatic bit partner_may_send(int p, int v);
    int buffered;
    if (partner_credit[p][v] == 0) return 0;
    buffered = waiting_size(p, v);
    if (packet_left[p][v] > 0) begin
      if (partner_mode != MODE_LOCKSTEP) return 1;
      if (buffered == 0) return 1'($urandom_range(1, 0));
      if (buffered == 1) return grant_now_vc[p] == v || $urandom_range(3, 0) == 0;
      return 0;
    end
    if (idle_request[p]) return 0;
    if (directed_count[p] > 0) return directed_slot[p][directed_first[p]].vc == v;
    if (!traffic_on[p] || !vc_use[p][v]) return 0;
    if (partner_mode == MODE_REACTIVE) return buffered == 0;
    if (partner_mode == MODE_LOCKSTEP) return buffered == 0 || (buffered == 1 && grant_now_vc[p] == v);
    return 1;
  endfunction

  function automatic logic [255:0] random_data(int p, int v);
    logic [255:0] data;
    for (int i = 0; i < data_words; i++) data[32*i +: 32] = $urandom;
    flit_serial[p]++;
    data[255:224] = {4'(p), 4'(v), 24'(flit_serial[p])};
    return data;
  endfunction

  function automatic packet_t random_packet(int p, int v);
    packet_t packet;
    int case_index;
    packet.vc = v;
    packet.length = $urandom_range(length_max, length_min);
    packet.epoch = (epoch_mode == EPOCH_BOTH) ? 1'($urandom_range(1, 0)) : current_epoch;
    packet.local_port = 1'($urandom_range(1, 0));
    packet.checked = 1;
    case_index = table_case[packet.epoch];
    packet.group = $urandom_range(255, 0);
    if (valid_only)
      for (int i = 0; i < 64 && !group_valid(case_index, packet.group); i++)
        packet.group = $urandom_range(255, 0);
    if (valid_only && !group_valid(case_index, packet.group)) packet.group = 0;
    return packet;
  endfunction

  function automatic void send_flit(int p, int v, int c);
    flit_t flit;
    packet_t packet;
    logic [31:0] word;
    bit starts;
    starts = packet_left[p][v] == 0;
    flit.data = random_data(p, v);
    if (starts) begin
      if (directed_count[p] > 0) packet = directed_pop(p);
      else packet = random_packet(p, v);
      word = route_word(table_case[packet.epoch], packet.local_port, packet.group);
      flit.data[7:0] = 8'(packet.group);
      flit.data[8] = packet.epoch;
      flit.data[9] = packet.local_port;
      flit.port = word[2:0];
      flit.dateline_class = word[3];
      flit.checked = packet.checked;
      flit.epoch = packet.epoch;
      if (word[4] && packet.checked) expected_route[p]++;
      packet_left[p][v] = packet.length;
      open_push(p, v, packet.epoch);
      if (waiting_size(p, v) == 0 && latency_start[p][v] < 0) latency_start[p][v] = c;
      if (waiting_size(p, v) == 0 && last_grant[p][v] == c - 1 && last_grant_tail[p][v])
        for (int w = 0; w < vcs; w++)
          if (w != v && last_grant[p][w] == c - 2 && last_grant_tail[p][w]) seen_refill_collision++;
    end else begin
      flit.port = packet_head[p][v].port;
      flit.dateline_class = packet_head[p][v].dateline_class;
      flit.checked = packet_head[p][v].checked;
      flit.epoch = packet_head[p][v].epoch;
    end
    flit.head = starts;
    flit.tail = packet_left[p][v] == 1;
    flit.sent = c;
    flit.head_sent = starts ? c : packet_head[p][v].sent;
    if (grant_now_vc[p] == v && waiting_size(p, v) == 1) seen_bypass++;
    if (starts) packet_head[p][v] = flit;
    packet_left[p][v]--;
    partner_credit[p][v]--;
    waiting_push(p, v, flit);
    lnk_valid[p] = 1;
    lnk_head[p] = flit.head;
    lnk_tail[p] = flit.tail;
    lnk_vc[p] = 3'(v);
    lnk_data[p] = flit.data;
  endfunction

  // a flit that the port must drop and count as a link error
  function automatic void send_bad_flit(int p, int v);
    logic [255:0] data;
    data = random_data(p, v);
    data[7:0] = 8'd0;
    data[8] = current_epoch;
    lnk_valid[p] = 1;
    lnk_head[p] = 1;
    lnk_tail[p] = 1;
    lnk_vc[p] = 3'(v);
    lnk_data[p] = data;
    expected_link[p]++;
    inject_link[p] = 0;
  endfunction

  // A partner that has not seen the core reset goes on sending. Heads
  // name a group that is valid in both tables, so that none counts a
  // route error.
  function automatic void send_flit_into_reset(int p);
    int group;
    bit valid;
    if (idle_now[p]) return;
    valid = 0;
    for (int i = 0; i < 64 && !valid; i++) begin
      group = $urandom_range(255, 0);
      valid = group_valid(table_case[0], group) && group_valid(table_case[1], group);
    end
    lnk_valid[p] = 1;
    lnk_head[p] = valid && $urandom_range(3, 0) == 0;
    lnk_tail[p] = $urandom_range(3, 0) == 0;
    lnk_vc[p] = 3'($urandom_range(vcs - 1, 0));
    lnk_data[p] = random_data(p, int'(lnk_vc[p]));
    lnk_data[p][7:0] = 8'(group);
    lnk_data[p][8] = 1'($urandom_range(1, 0));
    if (!core_down) late_flits[p]++;
  endfunction

  function automatic void drive_link(int p, int c);
    int candidates [MAX_VCS];
    int count;
    lnk_valid[p] = 0;
    lnk_head[p] = 0;
    lnk_tail[p] = 0;
    if (reset_carry_on && (core_down || c <= core_rise_cycle + 1)) begin
      send_flit_into_reset(p);
      return;
    end
    if (core_down) return;

    case (inject_link[p])
      LINK_BAD_VC: begin
        send_bad_flit(p, $urandom_range(7, vcs));
        return;
      end
      LINK_NO_CREDIT:
        for (int v = 0; v < vcs; v++)
          if (vc_use[p][v] && partner_credit[p][v] == 0 && packet_left[p][v] == 0 && !idle_now[p]) begin
            send_bad_flit(p, v);
            return;
          end
      LINK_WHILE_IDLE:
        if (idle_now[p]) begin
          send_bad_flit(p, $urandom_range(vcs - 1, 0));
          return;
        end
      default: ;
    endcase

    if (idle_now[p] || link_hold[p]) return;
    if ($urandom_range(99, 0) >= send_percent) return;
    count = 0;
    for (int v = 0; v < vcs; v++)
      if (partner_may_send(p, v)) begin
        candidates[count] = v;
        count++;
      end
    if (count > 0) send_flit(p, candidates[$urandom_range(count - 1, 0)], c);
  endfunction

  // outputs of this cycle against the scoreboards
  function automatic void check_outputs(int p, int c);
    logic [MAX_VCS-1:0] pulses;
    if (core_down) begin
      if (c - core_fall_cycle >= RESET_SETTLE) begin
        if (xb_valid[p] !== 1'b0) fail($sformatf("port %0d crossbar valid during core reset", p));
        if ((lnk_credit[p] & vc_mask) !== '0) fail($sformatf("port %0d credit during core reset", p));
        if ((sa_req[p] & vc_mask) !== '0) fail($sformatf("port %0d request during core reset", p));
      end
      return;
    end

    // Until ID has been read only the credits after reset are counted,
    // and reconciled with VCS afterwards.
    if (!vcs_known) begin
      for (int v = 0; v < vc_slots; v++)
        if (lnk_credit[p][v] === 1'b1) begin
          if (c - core_rise_cycle <= 1) fail($sformatf("port %0d VC %0d credit before the core reset has been released", p, v));
          partner_credit[p][v]++;
        end
      if (xb_valid[p] !== 1'b0) fail($sformatf("port %0d crossbar valid with no traffic", p));
      return;
    end

    // crossbar
    if (out_now_valid[p]) begin
      if (xb_valid[p] !== 1'b1) begin
        fail($sformatf("port %0d VC %0d granted flit missing on the crossbar", p, out_now_vc[p]));
      end else if (xb_vc[p] !== 3'(out_now_vc[p]) || xb_head[p] !== out_now[p].head
                   || xb_tail[p] !== out_now[p].tail || xb_data[p] !== out_now[p].data) begin
        fail($sformatf("port %0d crossbar flit vc %0d head %b tail %b data %h, expected vc %0d head %b tail %b data %h",
                       p, xb_vc[p], xb_head[p], xb_tail[p], xb_data[p], out_now_vc[p], out_now[p].head,
                       out_now[p].tail, out_now[p].data));
      end else begin
        delivered[p]++;
      end
      last_out_known[p] = 1;
      last_out_head[p] = out_now[p].head;
      last_out_tail[p] = out_now[p].tail;
      last_out_vc[p] = 3'(out_now_vc[p]);
      last_out_data[p] = out_now[p].data;
    end else if (xb_valid[p] !== 1'b0) begin
      fail($sformatf("port %0d crossbar valid without a grant", p));
    end else if (last_out_known[p] && (xb_head[p] !== last_out_head[p] || xb_tail[p] !== last_out_tail[p]
                                       || xb_vc[p] !== last_out_vc[p] || xb_data[p] !== last_out_data[p])) begin
      fail($sformatf("port %0d crossbar outputs changed while valid is 0", p));
      last_out_known[p] = 0;
    end

    // credits
    pulses = lnk_credit[p] & vc_mask;
    if ($isunknown(pulses)) fail($sformatf("port %0d credit unknown", p));
    for (int v = 0; v < vcs; v++) begin
      if (pulses[v]) begin
        credit_total[p][v]++;
        credit_run[p][v] = (credit_last[p][v] == c - 1) ? credit_run[p][v] + 1 : 1;
        credit_last[p][v] = c;
        if (c - core_rise_cycle <= 1 && !scan_mode)
          fail($sformatf("port %0d VC %0d credit before the core reset has been released", p, v));
        if (idle_now[p]) begin
          if (c - idle_rise_cycle[p] > IDLE_GRACE) fail($sformatf("port %0d VC %0d credit while the link is idle", p, v));
        end else if (owed_size(p, v) == 0) begin
          fail($sformatf("port %0d VC %0d credit with no free slot left to credit", p, v));
        end else begin
          owed_pop(p, v);
          partner_credit[p][v]++;
        end
      end else if (!idle_now[p] && owed_size(p, v) > 0 && owed_oldest(p, v) <= c - CREDIT_LAG) begin
        fail($sformatf("port %0d VC %0d credit overdue for the slot freed in cycle %0d", p, v, owed_oldest(p, v)));
        owed_pop(p, v);
        partner_credit[p][v]++;
      end
    end

    // requests
    for (int v = 0; v < vcs; v++) check_request(p, v, c);
  endfunction

  function automatic void check_request(int p, int v, int c);
    logic       request;
    logic       more;
    logic [2:0] port;
    logic       dateline_class;
    int         buffered;
    flit_t      first;
    flit_t      second;
    request = sa_req[p][v];
    more = sa_req_more[p][v];
    port = sa_req_port[p][3*v +: 3];
    dateline_class = sa_req_class[p][v];
    buffered = waiting_size(p, v);
    first = waiting_at(p, v, 0);
    second = waiting_at(p, v, 1);
    if ($isunknown({request, more, port, dateline_class})) begin
      fail($sformatf("port %0d VC %0d request outputs unknown", p, v));
      return;
    end

    if (!request) begin
      if (more || port != 3'd0 || dateline_class) fail($sformatf("port %0d VC %0d request fields not 0 without a request", p, v));
      if (buffered > 0 && first.sent <= c - (first.head ? ROUTE_LATENCY_LIMIT : BUFFERED_LAG)
          && first.head_sent <= c - ROUTE_LATENCY_LIMIT)
        fail($sformatf("port %0d VC %0d holds a flit from cycle %0d but requests nothing", p, v, first.sent));
      if (latency_start[p][v] >= 0 && c - latency_start[p][v] > ROUTE_LATENCY_LIMIT) begin
        fail($sformatf("port %0d VC %0d head from cycle %0d into an empty VC not requested within %0d cycles",
                       p, v, latency_start[p][v], ROUTE_LATENCY_LIMIT));
        latency_start[p][v] = -1;
      end
      return;
    end

    if (buffered == 0 || first.sent >= c) begin
      fail($sformatf("port %0d VC %0d requests with no flit buffered (%0d buffered, first sent %0d)", p, v, buffered, buffered > 0 ? first.sent : -1));
      return;
    end
    if (first.checked && (port != first.port || dateline_class != first.dateline_class))
      fail($sformatf("port %0d VC %0d request port %0d class %0d, expected port %0d class %0d", p, v, port,
                     dateline_class, first.port, first.dateline_class));
    if (latency_start[p][v] >= 0) begin
      if (c - latency_start[p][v] > worst_latency) worst_latency = c - latency_start[p][v];
      latency_samples++;
      latency_start[p][v] = -1;
    end
    if (more) begin
      if (first.tail || buffered < 2 || second.sent >= c)
        fail($sformatf("port %0d VC %0d req_more without a second flit of the packet", p, v));
    end else if (!first.tail && buffered >= 2 && second.sent <= c - BUFFERED_LAG) begin
      fail($sformatf("port %0d VC %0d req_more missing with the next flit buffered since cycle %0d", p, v,
                     second.sent));
    end
  endfunction

  // ------------------------------------------------------------------
  // Grant rule
  // ------------------------------------------------------------------

  // A grant of the allocator model follows the rule on the sampled
  // requests and is served by a flit in the next cycle.
  for (genvar p = 0; p < PORTS; p++) begin : g_grant_rule
    grant_follows_rule: assert property (
      @(posedge clk) disable iff (core_down || !vcs_known)
      grant_legal[p] |-> int'(sa_gnt_vc[p]) < vcs && rule_request[p][sa_gnt_vc[p]]
                         && !(rule_granted[p] && rule_vc[p] == sa_gnt_vc[p] && !rule_more[p][sa_gnt_vc[p]])
    ) else fail($sformatf("port %0d allocator model broke the grant rule on VC %0d", p, sa_gnt_vc[p]));

    no_unservable_grant: assert property (
      @(posedge clk) disable iff (core_down || !vcs_known)
      grant_legal[p] |=> xb_valid[p]
    ) else fail($sformatf("port %0d grant not served by a flit in the next cycle", p));
  end

  // Requests and grants of the previous cycle, as the rule reads them.
  logic [MAX_VCS-1:0] rule_request [PORTS];
  logic [MAX_VCS-1:0] rule_more    [PORTS];
  bit                 rule_granted [PORTS];
  logic [2:0]         rule_vc      [PORTS];

  always @(posedge clk)
    for (int p = 0; p < port_count; p++) begin
      rule_request[p] <= sa_req[p];
      rule_more[p] <= sa_req_more[p];
      rule_granted[p] <= sa_gnt[p];
      rule_vc[p] <= sa_gnt_vc[p];
    end

  // ------------------------------------------------------------------
  // Register port monitor
  // ------------------------------------------------------------------

  // Sampled on the rising edge, so the driver's changes on the falling
  // edge never race it.
  always @(posedge reg_clk) begin
    if (csr_ack === 1'b1) ack_count++;
    if (reg_monitor_on && $realtime - reg_fall_time > 16.0) begin
      if (csr_ack === 1'b1) begin
        if (csr_outstanding > 0) csr_outstanding--;
        else fail("csr_ack without an open access");
      end else if (csr_ack !== 1'b0) begin
        fail("csr_ack unknown");
      end else if (csr_rdata !== '0 || csr_err !== 1'b0) begin
        fail($sformatf("csr_rdata %h csr_err %b outside the acknowledge cycle", csr_rdata, csr_err));
      end
    end else if (csr_ack === 1'b1 && csr_outstanding > 0) begin
      csr_outstanding--;
    end
  end

  always @(posedge rst_n or negedge rst_n or posedge reg_rst_n or negedge reg_rst_n)
    last_reset_time = $realtime;

  always @(negedge reg_clk)
    if (trace_registers)
      $display("trace registers %0t: rst_n %b reg_rst_n %b | req %b we %b addr %h wdata %h | ack %b err %b rdata %h irq %b",
               $realtime, rst_n, reg_rst_n, csr_req, csr_we, csr_addr, csr_wdata, csr_ack, csr_err, csr_rdata, csr_irq);

  // ------------------------------------------------------------------
  // Register access tasks
  // ------------------------------------------------------------------

  // One process drives the port, so that the protocol is compiled once
  // however many accesses the runs make.
  initial begin
    job_start = 0;
    job_done = 0;
    forever begin
      wait (job_start);
      job_rdata = '0;
      job_err = 0;
      job_acked = 0;

      // A prompt access is sampled by the first rising edge of reg_clk.
      if (job_prompt) begin
        if (reg_clk !== 1'b0) @(negedge reg_clk);
      end else begin
        while (reg_rst_n !== 1'b1) @(negedge reg_clk);
        @(negedge reg_clk);
      end
      csr_req = 1;
      csr_we = job_we;
      csr_addr = job_address;
      csr_wdata = job_we ? job_wdata : $urandom;
      csr_outstanding = 1;
      job_cycles = 0;
      for (int i = 0; i < job_timeout && !job_acked && reg_rst_n === 1'b1; i++) begin
        @(negedge reg_clk);
        job_cycles++;
        if (reg_rst_n === 1'b1 && csr_ack === 1'b1) begin
          job_rdata = csr_rdata;
          job_err = csr_err;
          job_acked = 1;
          last_ack_time = $realtime;
        end
      end
      if (job_acked && $realtime - last_reset_time > 100.0) begin
        if (job_cycles > worst_access_cycles) worst_access_cycles = job_cycles;
        if (job_cycles > ACCESS_CYCLE_LIMIT)
          fail($sformatf("register access to %h took %0d reg_clk cycles", job_address, job_cycles));
      end
      if (reg_rst_n !== 1'b1) begin
        csr_req = 0;
        csr_outstanding = 0;
      end else if (!job_acked) begin
        fail($sformatf("register access to %h not acknowledged in %0d cycles", job_address, job_timeout));
        csr_outstanding = 0;
      end
      // The other request inputs carry no meaning without csr_req.
      if (!job_keep && reg_rst_n === 1'b1) begin
        @(negedge reg_clk);
        csr_req = 0;
        csr_we = 1'($urandom);
        csr_addr = 16'($urandom);
        csr_wdata = $urandom;
      end
      check_job();
      job_start = 0;
      job_done = 1;
    end
  end

  function automatic void check_job();
    if (!job_acked) return;
    case (job_check)
      CHECK_WRITE: begin
        if (job_err !== job_expect_err)
          fail($sformatf("write %h to %h: csr_err %b, expected %b", job_wdata, job_address, job_err, job_expect_err));
        if (job_rdata !== '0) fail($sformatf("write to %h returned read data %h", job_address, job_rdata));
      end
      CHECK_READ:
        if (job_err !== 1'b0) fail($sformatf("read of %h failed with csr_err", job_address));
      CHECK_VALUE:
        if (job_err !== 1'b0) fail($sformatf("read of %h failed with csr_err", job_address));
        else if ((job_rdata & job_mask) !== (job_expected & job_mask))
          fail($sformatf("read of %h gave %h, expected %h (mask %h)", job_address, job_rdata, job_expected, job_mask));
      CHECK_REFUSED:
        if (job_err !== 1'b1 || job_rdata !== '0)
          fail($sformatf("read of unmapped %h gave csr_err %b data %h", job_address, job_err, job_rdata));
      default: ;
    endcase
  endfunction

  task automatic csr_access(input bit we, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit acked,
                            input int timeout = 400, input bit keep = 0, input int check = CHECK_NONE,
                            input bit prompt = 0);
    job_check = check;
    job_prompt = prompt;
    job_we = we;
    job_address = address;
    job_wdata = wdata;
    job_timeout = timeout;
    job_keep = keep;
    job_done = 0;
    job_start = 1;
    wait (job_done);
    rdata = job_rdata;
    err = job_err;
    acked = job_acked;
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data, input bit expect_err = 0);
    logic [31:0] rdata;
    bit err;
    bit acked;
    job_expect_err = expect_err;
    csr_access(1, address, data, rdata, err, acked, 400, 0, CHECK_WRITE);
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    bit err;
    bit acked;
    csr_access(0, address, '0, data, err, acked, 400, 0, CHECK_READ);
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    bit err;
    bit acked;
    job_expected = expected;
    job_mask = mask;
    csr_access(0, address, '0, data, err, acked, 400, 0, CHECK_VALUE);
  endtask

  task automatic csr_refused_read(input logic [15:0] address);
    logic [31:0] data;
    bit err;
    bit acked;
    csr_access(0, address, '0, data, err, acked, 400, 0, CHECK_REFUSED);
  endtask

  // ------------------------------------------------------------------
  // Waiting helpers
  // ------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit ports_quiet();
    for (int p = 0; p < port_count; p++) begin
      if (directed_count[p] > 0 || out_next_valid[p] || out_now_valid[p]) return 0;
      for (int v = 0; v < vc_slots; v++)
        if (waiting_size(p, v) > 0 || packet_left[p][v] > 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit partners_at_boundary();
    for (int p = 0; p < port_count; p++)
      for (int v = 0; v < vc_slots; v++)
        if (packet_left[p][v] > 0) return 0;
    return 1;
  endfunction

  function automatic int old_packets();
    int count;
    count = 0;
    for (int p = 0; p < port_count; p++)
      for (int v = 0; v < vc_slots; v++)
        for (int i = 0; i < open_count[p * MAX_VCS + v]; i++)
          if (open_epoch[p * MAX_VCS + v][(open_first[p * MAX_VCS + v] + i) % RING] != current_epoch) count++;
    return count;
  endfunction

  function automatic bit directed_pending();
    for (int p = 0; p < port_count; p++)
      if (directed_count[p] > 0) return 1;
    return 0;
  endfunction

  task automatic wait_until_quiet(int timeout = 6000);
    int waited;
    waited = 0;
    while (!ports_quiet() && waited < timeout) begin
      wait_cycles(1);
      waited++;
    end
    if (!ports_quiet()) fail("buffered flits not delivered in time");
    wait_cycles(4);
  endtask

  task automatic wait_directed(int timeout = 8000);
    int waited;
    waited = 0;
    while (directed_pending() && waited < timeout) begin
      wait_cycles(1);
      waited++;
    end
    if (directed_pending()) fail("directed packets not sent in time");
  endtask

  task automatic wait_boundary(int timeout = 4000);
    int waited;
    waited = 0;
    while (!partners_at_boundary() && waited < timeout) begin
      wait_cycles(1);
      waited++;
    end
    if (!partners_at_boundary()) fail("link partners did not reach a packet boundary");
  endtask

  task automatic wait_old_gone(int timeout = 6000);
    int waited;
    waited = 0;
    while (old_packets() != 0 && waited < timeout) begin
      wait_cycles(1);
      waited++;
    end
    if (old_packets() != 0) fail("packets of the old epoch not delivered in time");
    wait_cycles(4);
  endtask


  // Returns at the rising edge that starts cycle target, so that a knob
  // set next acts on the inputs of that cycle.
  task automatic to_cycle(int target);
    if (clk !== 1'b0) @(negedge clk);
    if (cycle > target - 1) fail($sformatf("cycle %0d had passed before its stimulus", target));
    while (cycle < target - 1) @(negedge clk);
    @(posedge clk);
  endtask

  // the current cycle, read at the falling edge where outputs are stable
  task automatic next_cycle(output int c);
    @(negedge clk);
    c = cycle;
  endtask

  task automatic wait_idle(int p, int timeout = 400);
    for (int i = 0; i < timeout && !idle_now[p]; i++) wait_cycles(1);
    if (!idle_now[p]) fail($sformatf("port %0d link did not reach a packet boundary to idle", p));
  endtask

  // ------------------------------------------------------------------
  // Traffic set-up
  // ------------------------------------------------------------------

  task automatic set_traffic(int mode, int shortest, int longest, int epochs, int policy, bit on = 1);
    partner_mode = mode;
    length_min = shortest;
    length_max = longest;
    epoch_mode = epochs;
    alloc_policy = policy;
    send_percent = 100;
    grant_percent = 100;
    valid_only = 1;
    for (int p = 0; p < port_count; p++) begin
      vc_use[p] = vc_mask;
      alloc_on[p] = 1;
      traffic_on[p] = on;
      link_hold[p] = 0;
      grant_mask[p] = '1;
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < port_count; p++) traffic_on[p] = 0;
    wait_boundary();
  endtask

  // stop partners at packet boundaries and stop the allocator
  task automatic freeze();
    stop_traffic();
    for (int p = 0; p < port_count; p++) alloc_on[p] = 0;
    wait_cycles(12);
  endtask

  task automatic resume(bit traffic = 1);
    for (int p = 0; p < port_count; p++) begin
      alloc_on[p] = 1;
      traffic_on[p] = traffic;
    end
  endtask

  task automatic check_credits_settled();
    for (int p = 0; p < port_count; p++)
      for (int v = 0; v < vcs; v++)
        if (!idle_now[p] && (partner_credit[p][v] != share[v] || owed_size(p, v) != 0))
          fail($sformatf("port %0d VC %0d partner holds %0d credits, expected %0d", p, v, partner_credit[p][v], share[v]));
  endtask

  task automatic drain_traffic();
    stop_traffic();
    resume(0);
    wait_until_quiet();
    wait_cycles(IDLE_CREDIT_LAG + RESET_CREDIT_LAG);
    check_credits_settled();
  endtask

  // every group and endpoint of the selected epochs, on every port
  task automatic sweep_routes(logic [1:0] epochs = 2'b11);
    packet_t packet;
    note($sformatf("route sweep of tables %b on every port", epochs));
    for (int p = 0; p < port_count; p++)
      for (int e = 0; e < epoch_count; e++) begin
        if (!epochs[e]) continue;
        for (int l = 0; l < endpoint_count; l++)
          for (int g = 0; g < 256; g++) begin
            packet.vc = (g + p) % vcs;
            packet.length = 1;
            packet.group = g;
            packet.local_port = 1'(l);
            packet.epoch = 1'(e);
            packet.checked = 1;
            directed_push(p, packet);
          end
      end
    resume(0);
    wait_directed();
    wait_until_quiet();
  endtask

  // ------------------------------------------------------------------
  // Software sequences
  // ------------------------------------------------------------------

  task automatic load_config(int case_index);
    loaded_case = case_index;
    csr_write(REG_DIM, case_words[case_index][0]);
    csr_write(REG_COORD, case_words[case_index][1]);
    csr_write(REG_TWIST, case_words[case_index][2]);
    csr_write(REG_PATCH, case_words[case_index][3]);
    csr_write(REG_DATELINE, case_words[case_index][4]);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what, int polls = 60);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      csr_read(REG_STATUS, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("STATUS never showed %s (last %h)", what, status));
  endtask

  // rebuild the shadow table of every port with the loaded configuration
  task automatic rebuild(int case_index);
    csr_write(REG_COMMAND, 32'h1);
    wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
    csr_write(REG_STATUS, STATUS_REBUILD_DONE);
    csr_expect(REG_STATUS, 32'h0, STATUS_REBUILD_DONE | STATUS_REBUILD_BUSY);
    table_case[!current_epoch] = case_index;
  endtask

  // drain and swap, for the ports named in the mask
  task automatic drain_swap(logic [7:0] repatch);
    csr_write(REG_REPATCH, {24'h0, repatch});
    csr_write(REG_COMMAND, 32'h2);
    for (int p = 0; p < port_count; p++)
      if (repatch[p]) idle_request[p] = 1;
    wait_status(STATUS_DRAIN_BUSY | STATUS_SWAP_DONE, STATUS_SWAP_DONE, "swap done", 200);
    current_epoch = !current_epoch;
    csr_write(REG_STATUS, STATUS_SWAP_DONE);
    csr_expect(REG_EPOCH, {31'h0, current_epoch});
    for (int p = 0; p < port_count; p++) idle_request[p] = 0;
  endtask

  // both tables through the register port, as software does after power-up
  task automatic program_tables(int case0, int case1);
    load_config(case1);
    rebuild(case1);
    csr_write(REG_EPOCH, 32'h1);
    current_epoch = 1;
    load_config(case0);
    rebuild(case0);
    csr_write(REG_EPOCH, 32'h0);
    current_epoch = 0;
    csr_expect(REG_EPOCH, 32'h0);
  endtask

  // compare the four error counts of every port
  task automatic check_errors(bit clear = 0);
    logic [31:0] expected;
    for (int p = 0; p < port_count; p++) begin
      expected = {8'(expected_route[p] > 255 ? 255 : expected_route[p]),
                  8'(expected_shadow[p] > 255 ? 255 : expected_shadow[p]),
                  8'(expected_grant[p] > 255 ? 255 : expected_grant[p]),
                  8'(expected_link[p] > 255 ? 255 : expected_link[p])};
      csr_expect(REG_ERRORS + 16'(4 * p), expected);
      if (clear) begin
        csr_write(REG_ERRORS + 16'(4 * p), (p % 2 == 1) ? 32'hFFFF_FFFF : 32'h0);
        expected_link[p] = 0;
        expected_grant[p] = 0;
        expected_shadow[p] = 0;
        expected_route[p] = 0;
        csr_expect(REG_ERRORS + 16'(4 * p), 32'h0);
      end
    end
  endtask

  // Rings of 1 to 16 chips in every dimension, each routed on every port.
  // Own coordinates beyond a ring of 1 or 2 and twists into rings of 2
  // reach the corners of the ring masks.
  task automatic sweep_ring_sizes();
    logic [31:0] settings [10][5];
    logic [31:0] config_words [5];
    int case_index;
    settings = '{
      // DIM          COORD         TWIST         PATCH         DATELINE
      '{32'h0000_0111, 32'h0000_0113, 32'h0000_0011, 32'h0000_0110, 32'h0000_0007},
      '{32'h0000_0111, 32'h0000_0002, 32'h0000_0053, 32'h0000_0101, 32'h0000_0005},
      '{32'h0000_0210, 32'h0000_0235, 32'h0000_0064, 32'h0000_0310, 32'h0000_0007},
      '{32'h0000_0032, 32'h0000_07E6, 32'h0000_0025, 32'h0000_0063, 32'h0000_0003},
      '{32'h0000_0103, 32'h0000_0124, 32'h0000_0017, 32'h0000_0105, 32'h0000_0006},
      '{32'h0000_0324, 32'h0000_063B, 32'h0000_0039, 32'h0000_0527, 32'h0000_0007},
      '{32'h0000_0440, 32'h0000_05C1, 32'h0000_00AD, 32'h0000_0E90, 32'h0000_0006},
      '{32'h0000_0121, 32'h0000_0E21, 32'h0000_0012, 32'h0000_0131, 32'h0000_0007},
      '{32'h0000_0000, 32'h0000_0ABC, 32'h0000_00FF, 32'h0000_0FFF, 32'h0000_0007},
      '{32'h0000_0012, 32'h0000_0F1D, 32'h0000_001F, 32'h0000_00F2, 32'h0000_0007}
    };
    note("route sweeps over rings of every size");
    for (int i = 0; i < 12; i++) begin
      if (i < 10) begin
        config_words = settings[i];
      end else begin
        config_words[0] = {21'h0, 3'($urandom_range(4, 0)), 1'b0, 3'($urandom_range(4, 0)), 1'b0, 3'($urandom_range(4, 0))};
        config_words[1] = 32'($urandom_range(32'hFFF, 0));
        config_words[2] = 32'($urandom_range(32'hFF, 0));
        config_words[3] = 32'($urandom_range(32'hFFF, 0));
        config_words[4] = 32'($urandom_range(7, 0));
      end
      note($sformatf("DIM %h COORD %h TWIST %h PATCH %h DATELINE %h", config_words[0], config_words[1],
                     config_words[2], config_words[3], config_words[4]));
      case_index = CASE_MODEL + int'(!current_epoch);
      model_case(case_index, config_words);
      load_config(case_index);
      rebuild(case_index);
      csr_write(REG_EPOCH, {31'h0, !current_epoch});
      current_epoch = !current_epoch;
      sweep_routes(2'b01 << current_epoch);
      check_errors(1);
    end
  endtask

  // outputs of a core reset, and software restoring the pod's state
  task automatic check_after_core_reset();
    csr_expect(REG_EPOCH, 32'h0);
    csr_expect(REG_DIM, 32'h0);
    csr_expect(REG_COORD, 32'h0);
    csr_expect(REG_REPATCH, 32'h0);
    csr_expect(REG_IRQ_ENABLE, 32'h0);
    csr_expect(REG_STATUS, STATUS_EMPTY);
    csr_expect(REG_OLD_PACKETS, 32'h0);
    for (int p = 0; p < port_count; p++) csr_expect(REG_ERRORS + 16'(4 * p), 32'h0);
    if (csr_irq !== 1'b0) fail("csr_irq not 0 after a core reset");
  endtask

  task automatic restore_state(bit epoch);
    load_config(table_case[epoch]);
    csr_write(REG_EPOCH, {31'h0, epoch});
    current_epoch = epoch;
    csr_expect(REG_EPOCH, {31'h0, epoch});
  endtask

  // a core reset of the minimum length at a random phase
  task automatic pulse_core_reset();
    @(negedge reg_clk);
    #($urandom_range(4000, 0) * 1ps);
    rst_n = 0;
    #20ns;
    rst_n = 1;
  endtask

  task automatic pulse_reg_reset();
    @(negedge reg_clk);
    #($urandom_range(4000, 0) * 1ps);
    reg_rst_n = 0;
    reg_fall_time = $realtime;
    #20ns;
    reg_rst_n = 1;
  endtask

  // short traffic, so that every run measures the route latency
  task automatic smoke_traffic(int cycles = 400);
    set_traffic(MODE_REACTIVE, 1, 4, EPOCH_BOTH, POLICY_RANDOM);
    wait_cycles(cycles);
    drain_traffic();
  endtask

  // ------------------------------------------------------------------
  // Directed cases with exact cycles
  // ------------------------------------------------------------------

  function automatic packet_t make_packet(int v, int length, int group, bit epoch, bit checked);
    packet_t packet;
    packet.vc = v;
    packet.length = length;
    packet.group = group;
    packet.local_port = 0;
    packet.epoch = epoch;
    packet.checked = checked;
    return packet;
  endfunction

  // first valid group of the current table whose route avoids a port
  function automatic int group_avoiding(int avoid_port);
    logic [31:0] word;
    for (int g = 0; g < 256; g++) begin
      word = route_word(table_case[current_epoch], 0, g);
      if (!word[4] && int'(word[2:0]) != avoid_port) return g;
    end
    return 0;
  endfunction

  // cycles from a head on the pins of an empty VC to its first request
  task automatic probe_latency(int p, int v, output int latency);
    int c;
    int sent;
    alloc_on[p] = 0;
    link_hold[p] = 1;
    directed_push(p, make_packet(v, 1, group_avoiding(-1), current_epoch, 1));
    next_cycle(c);
    sent = c + 2;
    to_cycle(sent);
    link_hold[p] = 0;
    to_cycle(sent + 1);
    link_hold[p] = 1;
    if (directed_count[p] != 0) fail($sformatf("port %0d probe head not sent", p));
    latency = -1;
    for (int i = 0; i < 12 && latency < 0; i++) begin
      next_cycle(c);
      if (sa_req[p][v] === 1'b1) latency = c - sent;
    end
    if (latency < 0) fail($sformatf("port %0d VC %0d probe head never requested", p, v));
    alloc_on[p] = 1;
    wait_until_quiet();
    note($sformatf("port %0d VC %0d requests a head %0d cycles after the pins", p, v, latency));
  endtask

  // req_more stays 0 for a single-flit packet while the next packet's head is buffered
  task automatic more_across_packets(int p);
    int latency;
    int start;
    int c;
    int first_group;
    note($sformatf("port %0d: single-flit packet, then the head of a two-flit packet before its request", p));
    set_traffic(MODE_SATURATE, 1, 1, EPOCH_CURRENT, POLICY_STICKY, 0);
    probe_latency(p, 0, latency);
    if (latency < 3) fail($sformatf("route latency %0d leaves no cycle for the second head", latency));
    first_group = group_avoiding(-1);
    directed_push(p, make_packet(0, 1, first_group, current_epoch, 1));
    directed_push(p, make_packet(0, 2, group_avoiding(int'(route_word(table_case[current_epoch], 0, first_group) & 7)),
                                 current_epoch, 1));
    grant_mask[p] = '1;
    next_cycle(c);
    start = c + 2;
    to_cycle(start);
    alloc_on[p] = 1;
    link_hold[p] = 0;
    to_cycle(start + 1);
    link_hold[p] = 1;
    to_cycle(start + latency - 1);
    link_hold[p] = 0;
    to_cycle(start + latency + 1);
    @(negedge clk);
    if (sa_req[p][0] !== 1'b1 || sa_req_more[p][0] !== 1'b0)
      fail($sformatf("port %0d VC 0 req %b req_more %b in the cycle after the grant of a single-flit packet",
                     p, sa_req[p][0], sa_req_more[p][0]));
    wait_cycles(1);
    if (last_grant[p][0] != start + latency + 1)
      fail($sformatf("port %0d single-flit packet granted in cycle %0d, expected %0d", p, last_grant[p][0],
                     start + latency + 1));
    wait_until_quiet();
    if (delivered[p] == 0) fail($sformatf("port %0d delivered nothing", p));
  endtask

  // the flit after the granted one enters the input register in the grant cycle
  task automatic arrival_on_grant(int p);
    int latency;
    int start;
    int c;
    note($sformatf("port %0d: second flit written in the cycle of the head's grant, grants two cycles apart", p));
    set_traffic(MODE_SATURATE, 1, 1, EPOCH_CURRENT, POLICY_STICKY, 0);
    probe_latency(p, 0, latency);
    directed_push(p, make_packet(0, 2, group_avoiding(-1), current_epoch, 1));
    grant_mask[p] = '1;
    alloc_on[p] = 0;
    next_cycle(c);
    start = c + 2;
    to_cycle(start);
    link_hold[p] = 0;
    to_cycle(start + 1);
    link_hold[p] = 1;
    to_cycle(start + latency);
    link_hold[p] = 0;
    to_cycle(start + latency + 1);
    link_hold[p] = 1;
    alloc_on[p] = 1;
    to_cycle(start + latency + 2);
    alloc_on[p] = 0;
    @(negedge clk);
    if (xb_valid[p] !== 1'b1 || xb_head[p] !== 1'b1) fail($sformatf("port %0d head not delivered after its grant", p));
    to_cycle(start + latency + 3);
    alloc_on[p] = 1;
    to_cycle(start + latency + 4);
    alloc_on[p] = 0;
    @(negedge clk);
    if (xb_valid[p] !== 1'b1 || xb_tail[p] !== 1'b1 || last_grant[p][0] != start + latency + 3)
      fail($sformatf("port %0d second flit not delivered in cycle %0d", p, start + latency + 4));
    alloc_on[p] = 1;
    wait_until_quiet();
  endtask

  // a repeated grant while the tail is still on its way: counted, no flit, the tail later leaves
  task automatic repeat_grant_mid_packet(int p);
    int latency;
    int start;
    int c;
    note($sformatf("port %0d: head of a two-flit packet granted in two cycles without req_more", p));
    set_traffic(MODE_SATURATE, 1, 1, EPOCH_CURRENT, POLICY_STICKY, 0);
    probe_latency(p, 0, latency);
    directed_push(p, make_packet(0, 2, group_avoiding(-1), current_epoch, 1));
    grant_mask[p] = '1;
    alloc_on[p] = 0;
    next_cycle(c);
    start = c + 2;
    to_cycle(start);
    link_hold[p] = 0;
    to_cycle(start + 1);
    link_hold[p] = 1;
    to_cycle(start + latency + 1);
    alloc_on[p] = 1;
    to_cycle(start + latency + 2);
    alloc_on[p] = 0;
    inject_grant[p] = GRANT_REPEAT;
    to_cycle(start + latency + 3);
    @(negedge clk);
    if (inject_grant[p] != 0) fail($sformatf("port %0d repeated grant not placed", p));
    if (xb_valid[p] !== 1'b0) fail($sformatf("port %0d sent a flit for a grant without req_more", p));
    to_cycle(start + latency + 10);
    link_hold[p] = 0;
    alloc_on[p] = 1;
    wait_until_quiet();
    if (waiting_size(p, 0) != 0 || last_grant_tail[p][0] != 1) fail($sformatf("port %0d tail not delivered", p));
  endtask

  // Credit pulses around the rise of idle on port 0, with the last flit
  // of VC 1 granted in the cycle before the rise or in the rise cycle.
  task automatic credit_at_idle_rise(bit same_cycle);
    int p;
    int c;
    int grant;
    int rise;
    int fall;
    int earlier [MAX_VCS];
    int free_slots [MAX_VCS];
    p = 0;
    note(same_cycle ? "port 0: last flit of VC 1 granted in the cycle of the rise of idle"
                    : "port 0: last flit of VC 1 granted one cycle before the rise of idle");
    set_traffic(MODE_SATURATE, 1, 1, EPOCH_CURRENT, POLICY_STICKY, 0);
    alloc_on[p] = 0;
    for (int v = 0; v < vcs; v++) directed_push(p, make_packet(v, (v == 1) ? 1 : 2, group_avoiding(-1), current_epoch, 1));
    wait_directed();
    wait_cycles(10);
    if (request_prev[p] != vc_mask) fail($sformatf("port 0 requests %b before the grant near idle", request_prev[p]));
    grant_mask[p] = MAX_VCS'(2);

    next_cycle(c);
    grant = c + 2;
    rise = same_cycle ? grant : grant + 1;
    to_cycle(grant);
    alloc_on[p] = 1;
    if (same_cycle) idle_request[p] = 1;
    to_cycle(grant + 1);
    alloc_on[p] = 0;
    idle_request[p] = 1;
    to_cycle(grant + 2);
    if (!idle_now[p] || idle_rise_cycle[p] != rise) fail($sformatf("port 0 idle did not rise in cycle %0d", rise));
    if (last_grant[p][1] != grant || waiting_size(p, 1) != 0) fail($sformatf("port 0 VC 1 not granted in cycle %0d", grant));

    // none after the first idle cycle
    for (int v = 0; v < vcs; v++) earlier[v] = credit_total[p][v];
    wait_cycles(40);
    for (int v = 0; v < vcs; v++)
      if (credit_total[p][v] != earlier[v])
        fail($sformatf("port 0 VC %0d: %0d credit pulses while idle stayed at 1", v, credit_total[p][v] - earlier[v]));

    // one credit for each free slot, one a cycle, after the fall
    next_cycle(c);
    fall = c + 2;
    to_cycle(fall);
    for (int v = 0; v < vcs; v++) begin
      earlier[v] = credit_total[p][v];
      free_slots[v] = share[v] - waiting_size(p, v);
    end
    idle_request[p] = 0;
    wait_cycles(IDLE_CREDIT_LAG + share[0] + 10);
    for (int v = 0; v < vcs; v++)
      if (credit_total[p][v] - earlier[v] != free_slots[v] || credit_run[p][v] != free_slots[v]
          || partner_credit[p][v] != free_slots[v])
        fail($sformatf("port 0 VC %0d: %0d credits after idle fell (last run %0d), %0d slots free", v,
                       credit_total[p][v] - earlier[v], credit_run[p][v], free_slots[v]));
    grant_mask[p] = '1;
    alloc_on[p] = 1;
    wait_until_quiet();
    wait_cycles(IDLE_CREDIT_LAG);
    check_credits_settled();
  endtask

  // re-patched ports 0 and 1 idle 100 cycles apart, one swap once both are quiesced
  task automatic drain_links_apart();
    int rise;
    note("re-patched ports 0 and 1 idle 100 cycles apart");
    set_traffic(MODE_SATURATE, 1, 8, EPOCH_CURRENT, POLICY_RANDOM);
    wait_old_gone();
    load_config(CASE_C);
    rebuild(CASE_C);
    epoch_mode = EPOCH_BOTH;
    csr_write(REG_REPATCH, 32'h3);
    csr_write(REG_COMMAND, 32'h2);
    idle_request[0] = 1;
    traffic_on[1] = 0;
    wait_idle(0);
    rise = idle_rise_cycle[0];
    csr_expect(REG_QUIESCED, 32'h1);
    csr_expect(REG_STATUS, STATUS_DRAIN_BUSY, STATUS_DRAIN_BUSY | STATUS_SWAP_DONE);
    to_cycle(rise + 100);
    idle_request[1] = 1;
    wait_cycles(1);
    if (!idle_now[1] || idle_rise_cycle[1] != rise + 100) fail("port 1 idle did not rise 100 cycles after port 0");
    freeze();
    wait_status(STATUS_DRAIN_BUSY | STATUS_SWAP_DONE, STATUS_SWAP_DONE, "swap done");
    current_epoch = !current_epoch;
    csr_expect(REG_EPOCH, {31'h0, current_epoch});
    csr_expect(REG_QUIESCED, 32'h3);
    csr_expect(REG_OLD_PACKETS, old_packets());
    csr_write(REG_STATUS, STATUS_SWAP_DONE);
    wait_cycles(100);
    csr_expect(REG_STATUS, 32'h0, STATUS_DRAIN_BUSY | STATUS_SWAP_DONE);
    csr_expect(REG_EPOCH, {31'h0, current_epoch});
    idle_request[0] = 0;
    idle_request[1] = 0;
    resume();
    wait_cycles(300);
  endtask

  // Port 0 leaves idle before port 1 is quiesced, which the link layer must
  // not do: the drain stays busy until port 0 idles again.
  task automatic drain_link_returns();
    int rise;
    packet_t packet;
    note("re-patched port 0 leaves idle before port 1 idles");
    epoch_mode = EPOCH_CURRENT;
    wait_old_gone();
    load_config(CASE_B);
    rebuild(CASE_B);
    epoch_mode = EPOCH_BOTH;
    csr_write(REG_REPATCH, 32'h3);
    csr_write(REG_COMMAND, 32'h2);
    idle_request[0] = 1;
    traffic_on[1] = 0;
    wait_idle(0);
    rise = idle_rise_cycle[0];
    csr_expect(REG_QUIESCED, 32'h1);
    to_cycle(rise + 50);
    idle_request[0] = 0;
    packet = random_packet(0, 0);
    packet.length = 3;
    directed_push(0, packet);
    to_cycle(rise + 100);
    idle_request[1] = 1;
    wait_cycles(1);
    if (!idle_now[1] || idle_rise_cycle[1] != rise + 100) fail("port 1 idle did not rise 100 cycles after port 0");
    for (int k = 0; k < 4; k++) begin
      csr_expect(REG_QUIESCED, 32'h2);
      csr_expect(REG_STATUS, STATUS_DRAIN_BUSY, STATUS_DRAIN_BUSY | STATUS_SWAP_DONE);
      csr_expect(REG_EPOCH, {31'h0, current_epoch});
      wait_cycles(50);
    end
    if (directed_count[0] != 0) fail("port 0 sent no packet after its idle fell");

    note("port 0 idles again and the drain ends");
    traffic_on[0] = 0;
    idle_request[0] = 1;
    wait_status(STATUS_DRAIN_BUSY | STATUS_SWAP_DONE, STATUS_SWAP_DONE, "swap done");
    current_epoch = !current_epoch;
    csr_expect(REG_EPOCH, {31'h0, current_epoch});
    csr_expect(REG_QUIESCED, 32'h3);
    csr_write(REG_STATUS, STATUS_SWAP_DONE);
    idle_request[0] = 0;
    idle_request[1] = 0;
    resume();
    wait_cycles(300);
  endtask

  // A head of the shadow epoch on port 1 is placed one cycle later in each
  // rebuild until it is counted, which puts its lookup in the rebuild's
  // first cycle. Each rebuild starts at the same phase of reg_clk against
  // clk, so the offset means the same cycle in every try, and alternates
  // between two configurations so that a lost write shows.
  task automatic shadow_head_first_cycle();
    int p;
    int reference;
    int first_phase;
    int phase;
    int config_index;
    int hit_offset;
    int built;
    int refused;
    logic [31:0] data;
    bit err;
    bit acked;
    p = 1;
    note("rebuild and swap, then a rebuild of the old epoch's table for each place of a shadow head");
    drain_traffic();
    check_errors(1);
    load_config(CASE_D1);
    rebuild(CASE_D1);
    drain_swap(8'h00);
    first_phase = -1;
    hit_offset = -1;
    built = table_case[!current_epoch];
    refused = 0;
    for (int offset = 2; offset < 60 && hit_offset < 0; offset++) begin
      config_index = (built == CASE_D0) ? CASE_D1 : CASE_D0;
      load_config(config_index);
      for (int i = 0; i < 200; i++) begin
        @(negedge reg_clk);
        phase = int'(longint'($realtime * 1000.0) % longint'(2 * core_half_ps));
        if (first_phase < 0) first_phase = phase;
        if (phase == first_phase) break;
      end
      if (phase != first_phase) fail("reg_clk never returned to the phase of the first try");
      fork
        csr_access(1, REG_COMMAND, 32'h1, data, err, acked);
        begin
          next_cycle(reference);
          to_cycle(reference + offset);
          directed_push(p, make_packet(0, 2, 0, !current_epoch, 0));
          wait_cycles(1);
          if (packet_head[p][0].sent != reference + offset) fail("shadow head not sent in its cycle");
        end
      join
      wait_until_quiet();

      // A head that reaches the unit before the command makes OLD_PACKETS
      // non-zero, and the rebuild is then refused.
      if (!acked) fail("rebuild command not acknowledged");
      if (err) begin
        refused++;
        continue;
      end
      wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
      csr_write(REG_STATUS, STATUS_REBUILD_DONE);
      table_case[!current_epoch] = config_index;
      built = config_index;
      csr_read(REG_ERRORS + 16'(4 * p), data);
      if (int'(data[23:16]) == expected_shadow[p] + 1) begin
        expected_shadow[p]++;
        hit_offset = offset;
      end else if (int'(data[23:16]) != expected_shadow[p]) begin
        fail($sformatf("port 1 ERR_SHADOW %0d after one shadow head, expected %0d or %0d", data[23:16],
                       expected_shadow[p], expected_shadow[p] + 1));
      end
    end
    note($sformatf("shadow head counted from %0d cycles after the reference, %0d rebuilds refused before", hit_offset, refused));
    if (hit_offset < 0) fail("no shadow head on port 1 counted during a rebuild");
    if (hit_offset == 2) fail("shadow head counted at the first offset tried, so the rebuild's first cycle is not bracketed");
    sweep_routes(2'b01 << !current_epoch);
    check_errors(1);
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // all ports saturated with packets of 1 to 16 flits on every VC
  task automatic run_workload();
    int window;
    int start_count [PORTS];
    int lowest;
    real gbps;
    program_tables(CASE_D0, CASE_D1);
    set_traffic(MODE_SATURATE, 1, 16, EPOCH_BOTH, POLICY_RANDOM);
    for (int p = 0; p < port_count; p++) alloc_on[p] = 0;
    wait_cycles(200);
    for (int p = 0; p < port_count; p++) alloc_on[p] = 1;
    wait_cycles(300);

    window = 2500;
    for (int p = 0; p < port_count; p++) start_count[p] = delivered[p];
    wait_cycles(window);
    lowest = window;
    for (int p = 0; p < port_count; p++) begin
      note($sformatf("port %0d delivered %0d flits in %0d cycles", p, delivered[p] - start_count[p], window));
      if (delivered[p] - start_count[p] < lowest) lowest = delivered[p] - start_count[p];
    end
    gbps = real'(lowest) * 256.0 / real'(window) * 1.35;
    $display("FIGURE port_gbps %0.1f", gbps);
    drain_traffic();
  endtask

  // the highest grant pressure: short packets, back-to-back grants
  task automatic run_pressure();
    int start_count [PORTS];
    int lowest;
    program_tables(CASE_A, CASE_B);
    set_traffic(MODE_SATURATE, 1, 2, EPOCH_BOTH, POLICY_STICKY);
    wait_cycles(400);
    for (int p = 0; p < port_count; p++) start_count[p] = delivered[p];
    wait_cycles(1500);
    lowest = 1500;
    for (int p = 0; p < port_count; p++)
      if (delivered[p] - start_count[p] < lowest) lowest = delivered[p] - start_count[p];
    $display("FIGURE pressure_port_gbps %0.1f", real'(lowest) * 256.0 / 1500.0 * 1.35);

    set_traffic(MODE_SATURATE, 1, 16, EPOCH_BOTH, POLICY_STICKY);
    wait_cycles(1000);
    set_traffic(MODE_REACTIVE, 1, 3, EPOCH_BOTH, POLICY_STICKY);
    wait_cycles(800);
    drain_traffic();
  endtask

  // back-to-back packets of 1 and 2 flits in one VC
  task automatic run_back_to_back();
    program_tables(CASE_G0, CASE_G1);
    set_traffic(MODE_SATURATE, 1, 2, EPOCH_BOTH, POLICY_STICKY);
    for (int p = 0; p < port_count; p++) vc_use[p] = MAX_VCS'(1) << (p % vcs);
    wait_cycles(1200);
    for (int p = 0; p < port_count; p++) vc_use[p] = MAX_VCS'(1) << (p % vcs) | MAX_VCS'(1) << ((p + 1) % vcs);
    wait_cycles(800);
    set_traffic(MODE_SATURATE, 1, 1, EPOCH_BOTH, POLICY_STICKY);
    for (int p = 0; p < port_count; p++) vc_use[p] = MAX_VCS'(1) << ((p + 2) % vcs);
    wait_cycles(600);
    drain_traffic();
    more_across_packets(3);
  endtask

  // arrivals against refills, grants and the bypass
  task automatic run_collide();
    program_tables(CASE_A, CASE_C);

    note("heads into VCs emptied by tails in consecutive cycles");
    set_traffic(MODE_REACTIVE, 1, 2, EPOCH_BOTH, POLICY_STICKY);
    wait_cycles(1500);

    note("arrivals in the cycle of the grant of the VC's only flit");
    set_traffic(MODE_LOCKSTEP, 1, 8, EPOCH_BOTH, POLICY_RANDOM);
    wait_cycles(1500);
    set_traffic(MODE_LOCKSTEP, 2, 16, EPOCH_BOTH, POLICY_STICKY);
    wait_cycles(1000);

    note("one VC streaming packets, one cycle lost between packets");
    set_traffic(MODE_SATURATE, 1, 4, EPOCH_BOTH, POLICY_STICKY);
    for (int p = 0; p < port_count; p++) vc_use[p] = MAX_VCS'(1) << (p % vcs);
    wait_cycles(1000);

    note("partial grant rate, refills against arrivals");
    set_traffic(MODE_SATURATE, 1, 6, EPOCH_BOTH, POLICY_RANDOM);
    grant_percent = 60;
    send_percent = 70;
    wait_cycles(1200);
    drain_traffic();
    arrival_on_grant(5);
  endtask

  // re-patch with one idle and one busy link, and the swap on every port
  task automatic run_drain();
    logic [31:0] data;
    int idle_port;
    int busy_port;
    idle_port = 1;
    busy_port = 4;
    program_tables(CASE_A, CASE_B);

    note("rebuild refused while packets of the old epoch are in the unit");
    set_traffic(MODE_SATURATE, 1, 8, EPOCH_BOTH, POLICY_RANDOM);
    wait_cycles(400);
    freeze();
    csr_expect(REG_OLD_PACKETS, old_packets());
    if (old_packets() == 0) fail("no packet of the old epoch buffered for the refusal test");
    csr_write(REG_COMMAND, 32'h1, 1);
    csr_expect(REG_STATUS, 32'h0, STATUS_EMPTY | STATUS_REBUILD_BUSY);

    note("rebuild of the shadow tables under traffic of the current epoch");
    epoch_mode = EPOCH_CURRENT;
    resume();
    wait_old_gone();
    csr_expect(REG_OLD_PACKETS, 32'h0);
    load_config(CASE_C);
    rebuild(CASE_C);
    csr_write(REG_COMMAND, 32'h3, 1);

    note("drain with an idle and a busy re-patched link");
    epoch_mode = EPOCH_BOTH;
    traffic_on[idle_port] = 0;
    wait_cycles(300);
    csr_write(REG_REPATCH, (32'h1 << idle_port) | (32'h1 << busy_port));
    csr_write(REG_COMMAND, 32'h2);
    csr_expect(REG_STATUS, STATUS_DRAIN_BUSY, STATUS_DRAIN_BUSY | STATUS_SWAP_DONE | STATUS_REBUILD_BUSY);
    csr_write(REG_EPOCH, 32'h1, 1);
    csr_write(REG_COMMAND, 32'h1, 1);
    csr_write(REG_COMMAND, 32'h2, 1);
    idle_request[idle_port] = 1;
    wait_cycles(100);
    csr_expect(REG_QUIESCED, 32'h1 << idle_port);
    wait_cycles(300);
    csr_expect(REG_STATUS, STATUS_DRAIN_BUSY, STATUS_DRAIN_BUSY | STATUS_SWAP_DONE);
    csr_expect(REG_EPOCH, 32'h0);

    note("old packets counted before and after the swap, traffic frozen");
    freeze();
    csr_expect(REG_OLD_PACKETS, old_packets());
    idle_request[busy_port] = 1;
    wait_status(STATUS_DRAIN_BUSY | STATUS_SWAP_DONE, STATUS_SWAP_DONE, "swap done");
    current_epoch = 1;
    csr_expect(REG_EPOCH, 32'h1);
    csr_expect(REG_QUIESCED, (32'h1 << idle_port) | (32'h1 << busy_port));
    csr_expect(REG_OLD_PACKETS, old_packets());
    if (old_packets() == 0) fail("no packet of the old epoch buffered across the swap");
    csr_write(REG_STATUS, STATUS_SWAP_DONE);
    csr_write(REG_COMMAND, 32'h2, 1);
    csr_write(REG_COMMAND, 32'h1, 1);

    note("new partners get one credit for each free slot");
    idle_request[idle_port] = 0;
    idle_request[busy_port] = 0;
    resume();
    wait_cycles(600);

    note("second rebuild writes the other table of every port");
    epoch_mode = EPOCH_CURRENT;
    wait_old_gone();
    load_config(CASE_B);
    rebuild(CASE_B);
    stop_traffic();
    sweep_routes();

    note("drain with no re-patched link swaps at once");
    csr_write(REG_REPATCH, 32'h0);
    csr_write(REG_COMMAND, 32'h2);
    csr_read(REG_STATUS, data);
    if ((data & (STATUS_SWAP_DONE | STATUS_DRAIN_BUSY)) != STATUS_SWAP_DONE)
      fail($sformatf("drain with REPATCH 0 did not swap at once (STATUS %h)", data));
    current_epoch = 0;
    csr_write(REG_STATUS, STATUS_SWAP_DONE);
    csr_expect(REG_EPOCH, 32'h0);
    set_traffic(MODE_SATURATE, 1, 8, EPOCH_BOTH, POLICY_RANDOM);
    wait_cycles(500);
    drain_traffic();

    credit_at_idle_rise(0);
    credit_at_idle_rise(1);
    drain_links_apart();
    drain_link_returns();
  endtask

  // core reset at epoch 1, epoch restored, then a re-patch
  task automatic run_epoch();
    program_tables(CASE_A, CASE_B);
    csr_write(REG_EPOCH, 32'h1);
    current_epoch = 1;
    set_traffic(MODE_SATURATE, 1, 8, EPOCH_BOTH, POLICY_RANDOM);
    wait_cycles(400);

    note("core reset in mid-traffic at epoch 1");
    pulse_core_reset();
    wait_cycles(40);
    check_after_core_reset();
    check_credits_settled();

    note("software restores the configuration and epoch 1");
    restore_state(1);
    set_traffic(MODE_SATURATE, 1, 8, EPOCH_BOTH, POLICY_RANDOM);
    wait_cycles(600);

    note("re-patch: rebuild of table 0 and swap to epoch 0");
    epoch_mode = EPOCH_CURRENT;
    wait_old_gone();
    load_config(CASE_C);
    rebuild(CASE_C);
    if (table_case[0] != CASE_C) fail("bench rebuilt the wrong table");
    traffic_on[2] = 0;
    drain_swap(8'h04);
    if (current_epoch != 0) fail("bench epoch out of step");
    set_traffic(MODE_SATURATE, 1, 8, EPOCH_BOTH, POLICY_RANDOM);
    wait_cycles(500);
    stop_traffic();
    sweep_routes();
    check_errors(1);
    sweep_ring_sizes();
  endtask

  // protocol errors and their counts
  task automatic run_errors();
    logic [31:0] data;
    packet_t packet;
    program_tables(CASE_E0, CASE_E1);

    note("invalid route entries");
    set_traffic(MODE_SATURATE, 1, 6, EPOCH_BOTH, POLICY_RANDOM);
    valid_only = 0;
    wait_cycles(600);
    freeze();
    check_errors();

    note("flits with a VC number at or above VCS");
    for (int p = 0; p < port_count; p++) inject_link[p] = LINK_BAD_VC;
    resume();
    wait_cycles(50);
    for (int p = 0; p < port_count; p++) inject_link[p] = LINK_BAD_VC;
    wait_cycles(50);

    note("flits without a credit");
    stop_traffic();
    valid_only = 1;
    length_min = 1;
    length_max = 1;
    for (int p = 0; p < port_count; p++) begin
      vc_use[p] = MAX_VCS'(1) << (p % vcs);
      alloc_on[p] = 0;
      traffic_on[p] = 1;
    end
    wait_cycles(share[0] + 40);
    for (int p = 0; p < port_count; p++) inject_link[p] = LINK_NO_CREDIT;
    wait_cycles(20);
    for (int p = 0; p < port_count; p++)
      if (inject_link[p] != 0) fail($sformatf("port %0d: no flit without credit could be sent", p));
    resume();
    wait_cycles(200);
    drain_traffic();

    note("flits while the link is idle");
    for (int p = 0; p < port_count; p++) idle_request[p] = 1;
    wait_cycles(20);
    for (int p = 0; p < port_count; p++) inject_link[p] = LINK_WHILE_IDLE;
    wait_cycles(20);
    csr_expect(REG_QUIESCED, 32'hFF);
    for (int p = 0; p < port_count; p++) idle_request[p] = 0;
    wait_cycles(share[0] + 2 * IDLE_CREDIT_LAG);
    check_credits_settled();

    note("unservable grants");
    set_traffic(MODE_SATURATE, 1, 1, EPOCH_BOTH, POLICY_RANDOM);
    send_percent = 25;
    for (int k = 0; k < repeats; k++) begin
      for (int p = 0; p < port_count; p++) inject_grant[p] = GRANT_NO_REQUEST;
      wait_cycles(30);
      for (int p = 0; p < port_count; p++) inject_grant[p] = GRANT_REPEAT;
      wait_cycles(30);
      for (int p = 0; p < port_count; p++) inject_grant[p] = GRANT_BAD_VC;
      wait_cycles(30);
    end
    for (int p = 0; p < port_count; p++)
      if (inject_grant[p] != 0) fail($sformatf("port %0d: unservable grant not placed", p));
    drain_traffic();
    check_errors(1);
    repeat_grant_mid_packet(2);
    check_errors(1);

    // Each VC number from VCS to 7 is granted while every real VC
    // requests, so that a decode of fewer grant bits would serve a flit.
    note("grants of VC numbers at or above VCS while every VC requests");
    for (int p = 0; p < port_count; p++) begin
      alloc_on[p] = 0;
      for (int v = 0; v < vcs; v++) begin
        packet = random_packet(p, v);
        packet.length = 2;
        directed_push(p, packet);
      end
    end
    wait_directed();
    wait_cycles(8);
    for (int high = vcs; high < 8; high++) begin
      for (int p = 0; p < port_count; p++) begin
        if (request_prev[p] != vc_mask)
          fail($sformatf("port %0d requests %b before the grant of VC %0d", p, request_prev[p], high));
        inject_grant[p] = GRANT_GIVEN_VC;
        inject_grant_vc[p] = high;
      end
      wait_cycles(3);
      for (int p = 0; p < port_count; p++)
        if (inject_grant[p] != 0) fail($sformatf("port %0d: grant of VC %0d not placed", p, high));
    end
    resume(0);
    wait_until_quiet();
    check_errors(1);

    note("heads of the shadow epoch during a rebuild");
    send_percent = 100;
    load_config(CASE_E0);
    csr_write(REG_COMMAND, 32'h1);
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 2 * repeats; k++) begin
        packet.vc = k % vcs;
        packet.length = 1 + k % 3;
        packet.group = $urandom_range(127, 0);
        packet.local_port = 1'(k % 2);
        packet.epoch = (k % 2 == 0) ? !current_epoch : current_epoch;
        packet.checked = packet.epoch == current_epoch;
        if (!packet.checked) expected_shadow[p]++;
        directed_push(p, packet);
      end
    resume(0);
    wait_cycles(60);
    if (directed_pending()) fail("shadow heads not sent during the rebuild");
    csr_expect(REG_STATUS, STATUS_REBUILD_BUSY, STATUS_REBUILD_BUSY);
    wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
    csr_write(REG_STATUS, STATUS_REBUILD_DONE);
    table_case[!current_epoch] = CASE_E0;
    wait_until_quiet();
    check_errors(1);
    sweep_routes();

    // Each count is driven past 255 on its own port: routes on port 0,
    // link errors on 1, grants on 2 and shadow heads on 3.
    note("saturating counts");
    load_config(CASE_E1);
    csr_write(REG_COMMAND, 32'h1);
    for (int k = 0; k < 300; k++) begin
      packet.vc = k % vcs;
      packet.length = 1;
      packet.local_port = 0;
      packet.epoch = current_epoch;
      packet.checked = 1;
      packet.group = 128 + k % 128;
      directed_push(0, packet);
      packet.epoch = !current_epoch;
      packet.checked = 0;
      packet.group = k % 128;
      directed_push(3, packet);
      expected_shadow[3]++;
    end
    resume(0);
    for (int k = 0; k < 300; k++) begin
      inject_link[1] = LINK_BAD_VC;
      if (k % 2 == 0) inject_grant[2] = GRANT_BAD_VC;
      wait_cycles(1);
    end
    for (int k = 0; k < 300; k++) begin
      inject_grant[2] = GRANT_BAD_VC;
      wait_cycles(2);
    end
    wait_directed();
    wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
    csr_write(REG_STATUS, STATUS_REBUILD_DONE);
    table_case[!current_epoch] = CASE_E1;
    wait_until_quiet();
    csr_read(REG_ERRORS, data);
    if (data[31:24] !== 8'hFF) fail($sformatf("ERR_ROUTE did not saturate at 255 (ERRORS0 %h)", data));
    check_errors(1);
    sweep_routes();
    shadow_head_first_cycle();
  endtask

  // STATUS bit 2 while one VC of one port holds a packet, for every VC
  task automatic check_empty_each_vc();
    packet_t packet;
    note("unit not empty while one VC of one port holds a packet");
    stop_traffic();
    for (int p = 0; p < port_count; p++) alloc_on[p] = 0;
    wait_until_quiet();
    epoch_mode = EPOCH_CURRENT;
    for (int p = 0; p < port_count; p++)
      for (int v = 0; v < vcs; v++) begin
        packet = random_packet(p, v);
        packet.length = 1 + (p + v) % 2;
        directed_push(p, packet);
        wait_directed();
        wait_cycles(8);
        csr_expect(REG_STATUS, 32'h0, STATUS_EMPTY);
        alloc_on[p] = 1;
        wait_until_quiet();
        wait_status(STATUS_EMPTY, STATUS_EMPTY, "unit empty");
        alloc_on[p] = 0;
      end
    resume(0);
  endtask

  // a chain of accesses, each holding csr_req over the acknowledge of the one before
  task automatic held_access_chain(int length);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] written;
    logic [15:0] address;
    bit we;
    bit err;
    bit acked;
    int acks_before;
    note($sformatf("%0d accesses, each held over the acknowledge of the one before", length));
    acks_before = ack_count;
    written = 32'h0;
    for (int k = 0; k < length; k++) begin
      case (k % 4)
        0: begin
          we = 0;
          address = REG_ID;
          expected = {16'h5254, 12'h0, 4'(vcs)};
        end
        1: begin
          we = 1;
          address = REG_REPATCH;
          written = 32'((k * 37 + 5) % 256);
          expected = 32'h0;
        end
        2: begin
          we = 0;
          address = REG_REPATCH;
          expected = written;
        end
        default: begin
          we = 0;
          address = REG_EPOCH;
          expected = {31'h0, current_epoch};
        end
      endcase
      csr_access(we, address, written, data, err, acked, 400, k != length - 1);
      if (!acked || err || data !== expected)
        fail($sformatf("held access %0d to %h: acknowledged %b csr_err %b data %h, expected %h", k, address, acked,
                       err, data, expected));
    end
    repeat (12) @(negedge reg_clk);
    if (ack_count - acks_before != length)
      fail($sformatf("%0d acknowledges for %0d held accesses", ack_count - acks_before, length));
    csr_write(REG_REPATCH, 32'h0);
  endtask

  // every register read and written
  task automatic run_registers();
    logic [31:0] data;
    bit err;
    bit acked;
    program_tables(CASE_A, CASE_B);
    smoke_traffic();

    note("identity and read-only registers");
    csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
    csr_write(REG_ID, 32'hFFFF_FFFF, 1);
    csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
    csr_write(REG_OLD_PACKETS, 32'h1, 1);
    csr_write(REG_QUIESCED, 32'h1, 1);
    csr_expect(REG_ID + 16'd1, {16'h5254, 12'h0, 4'(vcs)});
    csr_expect(REG_ID + 16'd3, {16'h5254, 12'h0, 4'(vcs)});

    note("read and write registers, unlisted fields read 0");
    csr_write(REG_DIM, 32'hFFFF_F444);
    csr_expect(REG_DIM, 32'h0000_0444);
    csr_write(REG_DIM + 16'd2, 32'h0000_0123);
    csr_expect(REG_DIM, 32'h0000_0123);
    csr_write(REG_COORD, 32'hFFFF_FFFF);
    csr_expect(REG_COORD, 32'h0000_0FFF);
    csr_write(REG_COORD, 32'h5A5A_5A5A);
    csr_expect(REG_COORD, 32'h0000_0A5A);
    csr_write(REG_TWIST, 32'hFFFF_FFFF);
    csr_expect(REG_TWIST, 32'h0000_00FF);
    csr_write(REG_TWIST, 32'h0000_0096);
    csr_expect(REG_TWIST, 32'h0000_0096);
    csr_write(REG_PATCH, 32'hFFFF_FFFF);
    csr_expect(REG_PATCH, 32'h0000_0FFF);
    csr_write(REG_PATCH, 32'h0000_0C35);
    csr_expect(REG_PATCH, 32'h0000_0C35);
    csr_write(REG_DATELINE, 32'hFFFF_FFFF);
    csr_expect(REG_DATELINE, 32'h0000_0007);
    csr_write(REG_DATELINE, 32'h0000_0002);
    csr_expect(REG_DATELINE, 32'h0000_0002);
    csr_write(REG_REPATCH, 32'hFFFF_FFFF);
    csr_expect(REG_REPATCH, 32'h0000_00FF);
    csr_write(REG_REPATCH, 32'h0000_0000);
    csr_expect(REG_REPATCH, 32'h0000_0000);
    csr_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    csr_expect(REG_IRQ_ENABLE, 32'h0000_0003);
    csr_write(REG_IRQ_ENABLE, 32'h0);
    csr_expect(REG_IRQ_ENABLE, 32'h0);
    csr_write(REG_EPOCH, 32'hFFFF_FFFF);
    csr_expect(REG_EPOCH, 32'h1);
    csr_write(REG_EPOCH, 32'hFFFF_FFFE);
    csr_expect(REG_EPOCH, 32'h0);
    csr_write(REG_STATUS, 32'hFFFF_F0FF);
    csr_expect(REG_STATUS, STATUS_EMPTY);
    for (int p = 0; p < port_count; p++) begin
      csr_write(REG_ERRORS + 16'(4 * p), 32'h1234_5678);
      csr_expect(REG_ERRORS + 16'(4 * p), 32'h0);
    end

    note("unmapped addresses");
    csr_refused_read(16'h0034);
    csr_refused_read(16'h0038);
    csr_refused_read(16'h003C);
    csr_refused_read(16'h0060);
    csr_refused_read(16'h0100);
    csr_refused_read(16'h8040);
    csr_refused_read(16'hFFFC);
    csr_write(16'h0034, 32'h1, 1);
    csr_write(16'h0060, 32'h1, 1);
    csr_write(16'hFFFC, 32'h1, 1);

    note("command refusals");
    csr_write(REG_COMMAND, 32'h3, 1);
    csr_write(REG_COMMAND, 32'h0);
    csr_write(REG_COMMAND, 32'h2, 1);
    csr_expect(REG_COMMAND, 32'h0);
    csr_expect(REG_STATUS, STATUS_EMPTY);

    note("rebuild: busy, refusals, done, interrupt");
    load_config(CASE_C);
    csr_write(REG_COMMAND, 32'h1);
    csr_expect(REG_STATUS, STATUS_REBUILD_BUSY, STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE);
    csr_write(REG_COMMAND, 32'h1, 1);
    csr_write(REG_REPATCH, 32'h0000_0008);
    wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
    table_case[!current_epoch] = CASE_C;
    csr_expect(REG_REPATCH, 32'h0000_0008);
    if (csr_irq !== 1'b0) fail("csr_irq set while IRQ_ENABLE is 0");
    csr_write(REG_IRQ_ENABLE, 32'h2);
    repeat (8) @(negedge reg_clk);
    if (csr_irq !== 1'b0) fail("csr_irq set by rebuild done while only swap done is enabled");
    csr_write(REG_IRQ_ENABLE, 32'h1);
    repeat (8) @(negedge reg_clk);
    if (csr_irq !== 1'b1) fail("csr_irq not set by rebuild done");
    csr_write(REG_STATUS, STATUS_SWAP_DONE);
    repeat (8) @(negedge reg_clk);
    if (csr_irq !== 1'b1) fail("csr_irq cleared by a write of the other done bit");
    csr_write(REG_STATUS, STATUS_REBUILD_DONE);
    repeat (8) @(negedge reg_clk);
    if (csr_irq !== 1'b0) fail("csr_irq not cleared with rebuild done");
    csr_expect(REG_STATUS, STATUS_EMPTY);

    note("drain: busy, refusals, quiesced, swap, interrupt");
    csr_write(REG_IRQ_ENABLE, 32'h2);
    csr_write(REG_COMMAND, 32'h2);
    csr_expect(REG_STATUS, STATUS_DRAIN_BUSY | STATUS_EMPTY);
    csr_write(REG_EPOCH, 32'h1, 1);
    csr_write(REG_COMMAND, 32'h1, 1);
    csr_write(REG_COMMAND, 32'h2, 1);
    csr_expect(REG_QUIESCED, 32'h0);
    idle_request[5] = 1;
    wait_cycles(30);
    csr_expect(REG_QUIESCED, 32'h20);
    csr_expect(REG_EPOCH, {31'h0, current_epoch});
    idle_request[3] = 1;
    wait_status(STATUS_DRAIN_BUSY | STATUS_SWAP_DONE, STATUS_SWAP_DONE, "swap done");
    current_epoch = !current_epoch;
    csr_expect(REG_QUIESCED, 32'h28);
    csr_expect(REG_EPOCH, {31'h0, current_epoch});
    repeat (8) @(negedge reg_clk);
    if (csr_irq !== 1'b1) fail("csr_irq not set by swap done");
    csr_write(REG_STATUS, STATUS_SWAP_DONE);
    repeat (8) @(negedge reg_clk);
    if (csr_irq !== 1'b0) fail("csr_irq not cleared with swap done");
    csr_write(REG_COMMAND, 32'h2, 1);
    idle_request[3] = 0;
    idle_request[5] = 0;
    csr_write(REG_IRQ_ENABLE, 32'h0);

    note("epoch write refused while flits are buffered");
    load_config(table_case[current_epoch]);
    set_traffic(MODE_SATURATE, 1, 8, EPOCH_CURRENT, POLICY_RANDOM);
    wait_cycles(300);
    freeze();
    csr_expect(REG_STATUS, 32'h0, STATUS_EMPTY);
    csr_write(REG_EPOCH, {31'h0, !current_epoch}, 1);
    csr_expect(REG_OLD_PACKETS, 32'h0);
    csr_expect(REG_EPOCH, {31'h0, current_epoch});
    resume(0);
    wait_until_quiet();
    csr_expect(REG_STATUS, STATUS_EMPTY);
    check_empty_each_vc();

    note("an access held over the acknowledge starts the next");
    csr_access(0, REG_ID, '0, data, err, acked, 400, 1);
    if (!acked || err || data !== {16'h5254, 12'h0, 4'(vcs)}) fail("first of two back-to-back reads wrong");
    csr_access(0, REG_EPOCH, '0, data, err, acked, 400, 1);
    if (!acked || err || data !== {31'h0, current_epoch}) fail("second of two back-to-back reads wrong");
    csr_access(1, REG_REPATCH, 32'h81, data, err, acked);
    if (!acked || err) fail("third back-to-back access wrong");
    csr_expect(REG_REPATCH, 32'h81);
    csr_write(REG_REPATCH, 32'h0);
    held_access_chain(24);
    smoke_traffic();
  endtask

  // one access against a reset that falls a given time after it starts
  task automatic access_against_reset(bit core, bit reg_side, int offset_ps, bit write,
                                      logic [31:0] prior, logic [31:0] value);
    logic [31:0] data;
    bit err;
    bit acked;
    realtime fall;
    fall = 0;
    fork
      begin
        if (write) csr_access(1, REG_REPATCH, value, data, err, acked, 200);
        else csr_access(0, REG_ID, '0, data, err, acked, 200);
      end
      begin
        @(negedge reg_clk);
        #(offset_ps * 1ps);
        fall = $realtime;
        if (core) rst_n = 0;
        if (reg_side) begin
          reg_rst_n = 0;
          reg_fall_time = $realtime;
        end
        #20ns;
        rst_n = 1;
        reg_rst_n = 1;
      end
    join

    if (acked) begin
      if (err && data !== '0) fail("failed access returned read data");
      if (!write && !err && data !== {16'h5254, 12'h0, 4'(vcs)})
        fail($sformatf("read of ID against a reset %0d ps into the access gave %h with csr_err 0, acknowledged %0t after the reset",
                       offset_ps, data, last_ack_time - fall));
      if (err && !core) fail("register reset alone ended an access with csr_err");
      if (reg_side && last_ack_time > fall + 16.0) fail("access acknowledged after a register reset");
    end else if (!reg_side) begin
      fail("access lost across a core reset");
    end

    // The port takes the access at the rising edge 2.5 ns after csr_req
    // rises. A core reset falling after that ends the access within the
    // reset, and its write never takes effect after the reset.
    if (core && offset_ps > 2500 && acked && last_ack_time > fall + 20.0)
      fail($sformatf("access taken before a core reset %0d ps into it acknowledged %0.1f ns after the reset ended",
                     offset_ps, last_ack_time - fall - 20.0));

    // the next access after the reset
    if (core) begin
      csr_expect(REG_DIM, 32'h0);
      csr_read(REG_REPATCH, data);
      if (data !== 32'h0 && !(write && data === value))
        fail($sformatf("REPATCH %h after a write against a core reset, written %h", data, value));
      if (write && offset_ps > 2500 && data !== 32'h0)
        fail($sformatf("write taken before a core reset %0d ps into it took effect after the reset", offset_ps));
    end else begin
      csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
      csr_read(REG_REPATCH, data);
      if (data !== prior && !(write && data === value))
        fail($sformatf("REPATCH %h after a write against a register reset, was %h, written %h", data, prior, value));
    end
    csr_write(REG_REPATCH, value);
  endtask

  // the reset falls in each core cycle of about seven register cycles
  task automatic reset_sweep(bit core, bit reg_side);
    logic [31:0] prior;
    logic [31:0] value;
    prior = 32'h0;
    csr_write(REG_REPATCH, prior);
    for (int step = 0; step < sweep_steps; step++) begin
      value = 32'((step * 37 + 1) % 256);
      access_against_reset(core, reg_side, step * 743, step % 2 == 1, prior, value);
      prior = value;
    end
    csr_write(REG_REPATCH, 32'h0);
  endtask

  // core reset alone
  task automatic run_reset_core();
    program_tables(CASE_D0, CASE_D1);

    note("interrupt raised before the core reset");
    load_config(CASE_D1);
    csr_write(REG_COMMAND, 32'h1);
    wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
    csr_write(REG_IRQ_ENABLE, 32'h1);
    repeat (8) @(negedge reg_clk);
    if (csr_irq !== 1'b1) fail("csr_irq not set by rebuild done");
    load_config(CASE_D0);

    for (int k = 0; k < repeats; k++) begin
      note("core reset in mid-traffic");
      set_traffic(MODE_SATURATE, 1, 16, EPOCH_BOTH, POLICY_RANDOM);
      reset_grants = k == 1;
      wait_cycles(300 + 100 * k);
      pulse_core_reset();
      wait_cycles(30);
      check_after_core_reset();
      check_credits_settled();
      reset_grants = 0;
      restore_state(1'(k % 2));
    end
    set_traffic(MODE_SATURATE, 1, 16, EPOCH_BOTH, POLICY_RANDOM);
    wait_cycles(500);
    drain_traffic();

    note("core reset in each cycle of a register transfer");
    reset_sweep(1, 0);
    restore_state(0);
    smoke_traffic();
  endtask

  // register reset alone, with traffic going on
  task automatic run_reset_reg();
    program_tables(CASE_D0, CASE_D1);
    set_traffic(MODE_SATURATE, 1, 16, EPOCH_BOTH, POLICY_RANDOM);
    wait_cycles(200);

    note("register reset in mid-traffic");
    pulse_reg_reset();
    csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
    csr_expect(REG_DIM, case_words[table_case[0]][0]);
    wait_cycles(200);

    note("register reset in each cycle of a register transfer");
    reset_sweep(0, 1);

    note("interrupt level restored after a register reset");
    csr_write(REG_IRQ_ENABLE, 32'h1);
    csr_write(REG_STATUS, STATUS_REBUILD_DONE);
    epoch_mode = EPOCH_CURRENT;
    wait_old_gone();
    load_config(table_case[!current_epoch]);
    csr_write(REG_COMMAND, 32'h1);
    wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
    repeat (8) @(negedge reg_clk);
    if (csr_irq !== 1'b1) fail("csr_irq not set by rebuild done");
    pulse_reg_reset();
    repeat (12) @(negedge reg_clk);
    if (csr_irq !== 1'b1) fail("csr_irq not restored after a register reset");
    csr_write(REG_STATUS, STATUS_REBUILD_DONE);
    csr_write(REG_IRQ_ENABLE, 32'h0);
    load_config(table_case[current_epoch]);
    epoch_mode = EPOCH_BOTH;
    wait_cycles(200);
    drain_traffic();
  endtask

  // both resets together, in several overlaps
  task automatic run_reset_both();
    program_tables(CASE_F0, CASE_F1);
    for (int k = 0; k < repeats + 1; k++) begin
      note($sformatf("both resets in mid-traffic, overlap %0d", k));
      set_traffic(MODE_SATURATE, 1, 12, EPOCH_BOTH, POLICY_RANDOM);
      wait_cycles(250);
      fork
        begin
          if (k == 2) #7ns;
          pulse_core_reset();
        end
        begin
          if (k == 1) #7ns;
          if (k == 3) #3ns;
          pulse_reg_reset();
        end
      join
      csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
      wait_cycles(20);
      check_after_core_reset();
      check_credits_settled();
      restore_state(1'(k % 2));
    end
    set_traffic(MODE_SATURATE, 1, 12, EPOCH_BOTH, POLICY_RANDOM);
    wait_cycles(400);
    drain_traffic();

    note("both resets in each cycle of a register transfer");
    reset_sweep(1, 1);

    // Scan mode takes the resets from the pins. Both are released
    // before scan_mode changes, so the switch itself resets nothing.
    note("resets from the pins in scan mode");
    wait_cycles(8);
    scan_mode = 1;
    wait_cycles(4);
    fork
      pulse_core_reset();
      pulse_reg_reset();
    join
    wait_cycles(8);
    scan_mode = 0;
    csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
    check_after_core_reset();
    check_credits_settled();
    restore_state(0);
    smoke_traffic();
  endtask

  // ------------------------------------------------------------------
  // Resets at the limits of the specification
  // ------------------------------------------------------------------

  function automatic void take_release();
    for (int p = 0; p < port_count; p++) begin
      release_credit[p] = lnk_credit[p];
      release_req[p]    = sa_req[p];
      release_more[p]   = sa_req_more[p];
      release_port[p]   = sa_req_port[p];
      release_class[p]  = sa_req_class[p];
      release_valid[p]  = xb_valid[p];
    end
    release_csr = {csr_ack, csr_err, csr_irq, csr_rdata};
  endfunction

  // A reset of the minimum length spans both synchronizers and the cycle
  // that takes it, so every output of its domain is at its reset value
  // in the instant before the pin rises.
  function automatic void judge_release(bit core, bit reg_side, string what);
    logic [3*MAX_VCS-1:0] port_mask;
    port_mask = (3*MAX_VCS)'((1 << (3 * vcs)) - 1);
    if (core) begin
      for (int p = 0; p < port_count; p++)
        if ((release_credit[p] & vc_mask) !== '0 || (release_req[p] & vc_mask) !== '0
            || (release_more[p] & vc_mask) !== '0 || (release_port[p] & port_mask) !== '0
            || (release_class[p] & vc_mask) !== '0 || release_valid[p] !== 1'b0)
          fail($sformatf("port %0d as %s ends: credit %b req %b more %b port %h class %b xb_valid %b", p, what,
                         release_credit[p] & vc_mask, release_req[p] & vc_mask, release_more[p] & vc_mask,
                         release_port[p] & port_mask, release_class[p] & vc_mask, release_valid[p]));
      if (release_csr[32] !== 1'b0) fail($sformatf("csr_irq 1 as %s ends", what));
    end
    if (reg_side && release_csr !== '0)
      fail($sformatf("csr_ack %b csr_err %b csr_irq %b csr_rdata %h as %s ends", release_csr[34], release_csr[33],
                     release_csr[32], release_csr[31:0], what));
  endfunction

  // Resets of the minimum length, falling core_ps and reg_ps after the
  // call. Returns as the later one ends.
  task automatic reset_pair(bit core, bit reg_side, int core_ps, int reg_ps);
    string what;
    what = (core && reg_side) ? "both resets" : core ? "a core reset" : "a register reset";
    fork
      begin
        if (core) begin
          #(core_ps * 1ps);
          rst_n = 0;
          #(RESET_MIN_PS * 1ps);
          take_release();
          judge_release(1, 0, what);
          rst_n = 1;
        end
      end
      begin
        if (reg_side) begin
          #(reg_ps * 1ps);
          reg_rst_n = 0;
          reg_fall_time = $realtime;
          #(RESET_MIN_PS * 1ps);
          take_release();
          judge_release(0, 1, what);
          reg_rst_n = 1;
        end
      end
    join
  endtask

  task automatic to_reg_phase(int phase_ps);
    @(negedge reg_clk);
    #(phase_ps * 1ps);
  endtask

  task automatic ensure_tables();
    if (tables_ready) return;
    program_tables(CASE_D0, CASE_D1);
    tables_ready = 1;
  endtask

  // Registers after a core reset. Flits and grants of the two cycles
  // after the pin rises meet logic that may still be in reset, so each
  // may or may not have been counted.
  task automatic check_core_cleared();
    logic [31:0] data;
    csr_expect(REG_EPOCH, 32'h0);
    csr_expect(REG_DIM, 32'h0);
    csr_expect(REG_COORD, 32'h0);
    csr_expect(REG_TWIST, 32'h0);
    csr_expect(REG_PATCH, 32'h0);
    csr_expect(REG_DATELINE, 32'h0);
    csr_expect(REG_REPATCH, 32'h0);
    csr_expect(REG_IRQ_ENABLE, 32'h0);
    csr_expect(REG_STATUS, STATUS_EMPTY);
    csr_expect(REG_OLD_PACKETS, 32'h0);
    csr_expect(REG_QUIESCED, 32'h0);
    for (int p = 0; p < port_count; p++) begin
      csr_read(REG_ERRORS + 16'(4 * p), data);
      if (data[31:16] !== 16'h0 || int'(data[7:0]) > late_flits[p] || int'(data[15:8]) > late_grants[p])
        fail($sformatf("port %0d ERRORS %h after a core reset, with %0d flits and %0d grants after the pin rose", p,
                       data, late_flits[p], late_grants[p]));
      if (data !== 32'h0) csr_write(REG_ERRORS + 16'(4 * p), 32'h0);
    end
    if (csr_irq !== 1'b0) fail("csr_irq not 0 after a core reset");
    irq_armed = 0;
    rebuild_open = 0;
  endtask

  // Registers after a register reset alone, which changes nothing in the core
  task automatic check_core_kept(logic [31:0] repatch);
    csr_expect(REG_EPOCH, {31'h0, current_epoch});
    csr_expect(REG_DIM, case_words[loaded_case][0]);
    csr_expect(REG_COORD, case_words[loaded_case][1]);
    csr_expect(REG_TWIST, case_words[loaded_case][2]);
    csr_expect(REG_PATCH, case_words[loaded_case][3]);
    csr_expect(REG_DATELINE, case_words[loaded_case][4]);
    csr_expect(REG_REPATCH, repatch);
    csr_expect(REG_IRQ_ENABLE, {31'h0, irq_armed});
    if (irq_armed) csr_expect(REG_STATUS, STATUS_REBUILD_DONE, STATUS_REBUILD_DONE);
    check_errors();
  endtask

  // A rebuild of the shadow tables from their own configuration, so that
  // one cut short by a reset leaves every entry as it was.
  task automatic start_rebuild();
    epoch_mode = EPOCH_CURRENT;
    wait_old_gone();
    load_config(table_case[!current_epoch]);
    csr_write(REG_COMMAND, 32'h1);
    rebuild_open = 1;
  endtask

  task automatic arm_interrupt();
    if (irq_armed) return;
    start_rebuild();
    wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
    rebuild_open = 0;
    csr_write(REG_IRQ_ENABLE, 32'h1);
    irq_armed = 1;
    repeat (8) @(negedge reg_clk);
    if (csr_irq !== 1'b1) fail("csr_irq not set by rebuild done");
    epoch_mode = EPOCH_BOTH;
  endtask

  task automatic disarm_interrupt();
    if (rebuild_open)
      wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
    csr_write(REG_STATUS, STATUS_REBUILD_DONE);
    csr_write(REG_IRQ_ENABLE, 32'h0);
    rebuild_open = 0;
    irq_armed = 0;
  endtask

  // a random operating state for the next reset; a drain only before a core reset, which ends it
  task automatic random_state(bit core);
    int choice;
    set_traffic(MODE_SATURATE, 1, 16, EPOCH_BOTH, POLICY_RANDOM);
    choice = $urandom_range(core ? 3 : 2, 0);
    case (choice)
      1: begin
        note("from a rebuild under traffic");
        start_rebuild();
      end
      2: begin
        note("from counted errors and a raised interrupt");
        arm_interrupt();
        for (int p = 0; p < port_count; p++) begin
          if ($urandom_range(1, 0) == 1) inject_link[p] = LINK_BAD_VC;
          if ($urandom_range(1, 0) == 1) inject_grant[p] = GRANT_BAD_VC;
        end
      end
      3: begin
        note("from a drain waiting for a re-patched link");
        arm_interrupt();
        csr_write(REG_REPATCH, 32'h1 << $urandom_range(7, 0));
        csr_write(REG_COMMAND, 32'h2);
      end
      default: note("from traffic of both epochs");
    endcase
    wait_cycles($urandom_range(200, 20));
  endtask

  // a read sampled by the first rising edge of reg_clk after the reset ends
  task automatic first_access(bit core_cleared);
    logic [31:0] data;
    logic [31:0] expected;
    bit err;
    bit acked;
    expected = core_cleared ? 32'h0 : case_words[loaded_case][0];
    fork
      csr_access(0, REG_DIM, '0, data, err, acked, 400, 0, CHECK_NONE, 1);
      begin
        repeat (IRQ_RETURN_CYCLES) @(negedge reg_clk);
        if (irq_armed && !core_cleared && csr_irq !== 1'b1) fail("csr_irq not raised again after a register reset");
      end
    join
    if (!acked || err || data !== expected)
      fail($sformatf("read of DIM in the first cycle after the reset: acknowledged %b csr_err %b data %h, expected %h",
                     acked, err, data, expected));
  endtask

  task automatic recover_core();
    check_core_cleared();
    check_credits_settled();
    restore_state(1'($urandom_range(1, 0)));
  endtask

  task automatic recover_register();
    check_core_kept(32'h0);
    if (rebuild_open) begin
      wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
      if (!irq_armed) csr_write(REG_STATUS, STATUS_REBUILD_DONE);
      rebuild_open = 0;
    end
  endtask

  // Both resets of the minimum length from the power-up state, which the
  // simulator makes random when the run is given +verilator+rand+reset+2.
  task automatic run_reset_start();
    judge_release(1, 1, "the power-up resets");
    check_core_cleared();
    check_credits_settled();
    ensure_tables();
    smoke_traffic(300);
  endtask

  // A reset ends at five phases of reg_clk, each followed by an access
  // that the first rising edge of reg_clk samples.
  task automatic run_reset_first_access();
    logic [31:0] data;
    logic [31:0] prior;
    logic [31:0] value;
    logic [31:0] expected;
    bit err;
    bit acked;
    bit core;
    bit reg_side;
    ensure_tables();
    prior = 32'h0;
    csr_write(REG_REPATCH, prior);
    for (int k = 0; k < 15; k++) begin
      core = k % 3 != 1;
      reg_side = k % 3 != 0;
      value = 32'((k * 53 + 7) % 255 + 1);
      to_reg_phase(311 + 1000 * (k / 3));
      reset_pair(core, reg_side, 0, 0);
      if (core) prior = 32'h0;
      if (k % 2 == 0) begin
        csr_access(1, REG_REPATCH, value, data, err, acked, 400, 0, CHECK_NONE, 1);
        if (!acked || err || data !== 32'h0)
          fail($sformatf("write in the first cycle after the reset: acknowledged %b csr_err %b data %h", acked, err, data));
        csr_expect(REG_REPATCH, value);
        prior = value;
      end else begin
        expected = prior;
        csr_access(0, REG_REPATCH, '0, data, err, acked, 400, 0, CHECK_NONE, 1);
        if (!acked || err || data !== expected)
          fail($sformatf("read in the first cycle after the reset: acknowledged %b csr_err %b data %h, expected %h",
                         acked, err, data, expected));
      end
    end
    csr_write(REG_REPATCH, 32'h0);
    restore_state(0);
    smoke_traffic(300);
  endtask

  // each reset alone, from random states, falling across the reg_clk period
  task automatic run_reset_min_alone();
    bit core;
    ensure_tables();
    reset_carry_on = 1;
    for (int k = 0; k < 6; k++) begin
      core = k % 2 == 0;
      note(core ? "core reset alone" : "register reset alone");
      random_state(core);
      to_reg_phase((k * 833 + $urandom_range(400, 0)) % 5000);
      reset_pair(core, !core, 0, 0);
      first_access(core);
      if (core) recover_core();
      else recover_register();
    end
    if (irq_armed) disarm_interrupt();
    reset_carry_on = 0;
    drain_traffic();
  endtask

  // both resets, the core reset falling from 25 ns before to 25 ns after the register reset
  task automatic run_reset_min_both();
    int lead [7];
    lead = '{-25000, -11300, -700, 0, 3300, 12900, 25000};
    ensure_tables();
    reset_carry_on = 1;
    for (int k = 0; k < 7; k++) begin
      note($sformatf("both resets, the core reset %0d ps after the register reset", lead[k]));
      random_state(1);
      to_reg_phase($urandom_range(4999, 0));
      reset_pair(1, 1, lead[k] > 0 ? lead[k] : 0, lead[k] < 0 ? -lead[k] : 0);
      first_access(1);
      recover_core();
    end
    reset_carry_on = 0;
    drain_traffic();
  endtask

  // core reset in mid-traffic of long packets, with partners and the allocator going on through it
  task automatic run_reset_core_traffic();
    ensure_tables();
    reset_carry_on = 1;
    for (int k = 0; k < 3; k++) begin
      note(k == 2 ? "both resets in mid-traffic" : "core reset in mid-traffic");
      set_traffic(MODE_SATURATE, 4, 16, EPOCH_BOTH, POLICY_RANDOM);
      wait_cycles($urandom_range(300, 100));
      to_reg_phase($urandom_range(4999, 0));
      reset_pair(1, k == 2, 0, 0);
      first_access(1);
      recover_core();
      set_traffic(MODE_SATURATE, 4, 16, EPOCH_BOTH, POLICY_RANDOM);
      wait_cycles(200);
    end
    reset_carry_on = 0;
    drain_traffic();
  endtask

  // One transfer, or two with csr_req held over the first acknowledge,
  // against resets that fall offset_ps after csr_req rises.
  task automatic transfer_against_reset(bit core, bit reg_side, int offset_ps, bit held, bit write,
                                        logic [31:0] prior, logic [31:0] value);
    logic [31:0] data [2];
    bit err [2];
    bit acked [2];
    bit started [2];
    realtime ack_time [2];
    realtime sampled;
    realtime fall;
    logic [31:0] repatch;
    started = '{0, 0};
    acked = '{0, 0};
    err = '{0, 0};
    ack_time = '{0.0, 0.0};
    sampled = 0.0;
    fall = 0.0;
    fork
      begin
        repeat (4) @(negedge reg_clk);
        #1ns;
        if (write) csr_access(1, REG_REPATCH, value, data[0], err[0], acked[0], 200, held);
        else csr_access(0, REG_ID, '0, data[0], err[0], acked[0], 200, held);
        started[0] = 1;
        ack_time[0] = last_ack_time;
        if (held && acked[0]) begin
          csr_access(0, REG_REPATCH, '0, data[1], err[1], acked[1], 200);
          started[1] = 1;
          ack_time[1] = last_ack_time;
        end
      end
      begin
        @(negedge reg_clk);
        sampled = $realtime + 22.5;
        #((20000 + offset_ps) * 1ps);
        fall = $realtime;
        reset_pair(core, reg_side, 0, 0);
      end
    join

    // outcomes that the specification allows
    for (int i = 0; i < 2; i++) begin
      if (!started[i]) continue;
      if (!acked[i] && !reg_side)
        fail($sformatf("access %0d lost across a core reset %0d ps into the transfer", i, offset_ps));
      if (acked[i] && err[i] && !core)
        fail($sformatf("access %0d ended with csr_err after a register reset alone, %0d ps into the transfer", i, offset_ps));
      if (acked[i] && err[i] && data[i] !== 32'h0) fail($sformatf("failed access %0d returned read data %h", i, data[i]));
    end
    if (acked[0] && !err[0]) begin
      if (write && data[0] !== 32'h0) fail($sformatf("write returned read data %h", data[0]));
      if (!write && data[0] !== {16'h5254, 12'h0, 4'(vcs)})
        fail($sformatf("read of ID %0d ps into the transfer gave %h", offset_ps, data[0]));
    end
    if (acked[1] && !err[1] && !(data[1] === value && write) && !(data[1] === 32'h0 && core)
        && !(data[1] === prior && !write && !core))
      fail($sformatf("held read of REPATCH %0d ps into the transfer gave %h, before %h, written %h", offset_ps, data[1],
                     prior, value));

    // An access that the port had taken before a core reset ends by the
    // end of that reset and never takes effect after it. The second one is
    // taken three cycles after the first acknowledge, one more allowed.
    if (core) begin
      if (fall > sampled && acked[0] && ack_time[0] > fall + 20.0)
        fail($sformatf("access taken before a core reset %0d ps into the transfer acknowledged %0.1f ns after the reset ended",
                       offset_ps, ack_time[0] - fall - 20.0));
      if (started[1] && fall > ack_time[0] + 17.5 && acked[1] && ack_time[1] > fall + 20.0)
        fail($sformatf("held access taken before a core reset %0d ps into the transfer acknowledged after the reset ended",
                       offset_ps));
    end

    // An access sampled once the register side has seen the core reset
    // waits for the core and then completes.
    if (core && !reg_side && fall + 15.0 <= sampled && (!acked[0] || err[0]))
      fail($sformatf("access started during a core reset, %0d ps before csr_req, acknowledged %b csr_err %b", -offset_ps,
                     acked[0], err[0]));

    // the next access sees the core's registers
    csr_read(REG_REPATCH, repatch);
    if (!(repatch === prior && !core) && !(repatch === 32'h0 && core) && !(repatch === value && write))
      fail($sformatf("REPATCH %h after a reset %0d ps into the transfer, before %h, written %h", repatch, offset_ps,
                     prior, value));
    if (!core && write && acked[0] && repatch !== value)
      fail($sformatf("acknowledged write lost across a register reset %0d ps into the transfer", offset_ps));
    if (core && write && fall > sampled && repatch !== 32'h0)
      fail($sformatf("write taken before a core reset %0d ps into the transfer took effect after it", offset_ps));
    if (core && !reg_side && write && fall + 15.0 <= sampled && repatch !== value)
      fail($sformatf("write waiting out a core reset %0d ps before csr_req did not take effect", -offset_ps));
  endtask

  // Resets across every cycle of a register transfer: core resets from
  // before csr_req rises, and each reset across the close of a handshake
  // and the start of an access held over its acknowledge.
  task automatic run_reset_during_transfer();
    logic [31:0] prior;
    logic [31:0] value;
    bit core;
    bit reg_side;
    ensure_tables();
    prior = 32'h0;
    csr_write(REG_REPATCH, prior);
    note("core reset ending in each cycle of the first four of a transfer");
    for (int step = 0; step < 27; step++) begin
      value = 32'((step * 29 + 3) % 255 + 1);
      transfer_against_reset(1, 0, -19630 + 741 * step, 0, step % 2 == 0, prior, value);
      csr_write(REG_REPATCH, value);
      prior = value;
    end
    note("each reset across the close of a handshake and the access held over it");
    for (int step = 0; step < 42; step++) begin
      core = step % 3 != 1;
      reg_side = step % 3 != 0;
      value = 32'((step * 41 + 5) % 255 + 1);
      transfer_against_reset(core, reg_side, 15007 + 2222 * (step / 3), 1, 1, prior, value);
      csr_write(REG_REPATCH, value);
      prior = value;
    end
    csr_write(REG_REPATCH, 32'h0);
    restore_state(0);
    smoke_traffic(300);
  endtask

  // one part of the reset runs, with its own verdict
  task automatic reset_part(string name);
    int errors_before;
    errors_before = error_count;
    note(name);
    case (name)
      "reset_start":           run_reset_start();
      "reset_first_access":    run_reset_first_access();
      "reset_min_alone":       run_reset_min_alone();
      "reset_min_both":        run_reset_min_both();
      "reset_core_traffic":    run_reset_core_traffic();
      "reset_during_transfer": run_reset_during_transfer();
      default:                 fail($sformatf("unknown run %s", name));
    endcase
    if (error_count == errors_before) $display("%s PASS", name);
    else $display("%s FAIL, %0d errors", name, error_count - errors_before);
  endtask

  task automatic run_reset_limits();
    reset_part("reset_start");
    reset_part("reset_first_access");
    reset_part("reset_min_alone");
    reset_part("reset_min_both");
    reset_part("reset_core_traffic");
    reset_part("reset_during_transfer");
  endtask

  // ------------------------------------------------------------------
  // Start-up, run selection and the verdict
  // ------------------------------------------------------------------

  task automatic finish_run();
    logic [31:0] data;
    drain_traffic();
    check_errors();
    csr_expect(REG_STATUS, STATUS_EMPTY, STATUS_EMPTY | STATUS_REBUILD_BUSY | STATUS_DRAIN_BUSY);
    csr_expect(REG_OLD_PACKETS, 32'h0);
    if (latency_samples == 0) fail("no head flit into an empty VC was measured");
    $display("route latency: %0d samples, worst %0d cycles", latency_samples, worst_latency);
    $display("register accesses: worst %0d reg_clk cycles from csr_req to csr_ack", worst_access_cycles);
    $display("seen: %0d arrivals with the grant of the only flit, %0d heads into VCs emptied by tails in consecutive cycles,",
             seen_bypass, seen_refill_collision);
    $display("      %0d grants of one VC in consecutive cycles, %0d packets granted one cycle after the tail before",
             seen_streaming, seen_one_cycle_gap);
    $display("FIGURE route_latency_cycles %0d", worst_latency);
    finished = 1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic clear_state();
    port_count = PORTS;
    vc_slots = MAX_VCS;
    data_words = 8;
    epoch_count = 2;
    endpoint_count = 2;
    sweep_steps = 48;
    repeats = 3;
    cycle = 0;
    error_count = 0;
    finished = 0;
    vcs = 2;
    vcs_known = 0;
    vc_mask = MAX_VCS'(2'b11);
    current_epoch = 0;
    table_case[0] = CASE_A;
    table_case[1] = CASE_A;
    partner_mode = MODE_SATURATE;
    length_min = 1;
    length_max = 1;
    send_percent = 100;
    grant_percent = 100;
    alloc_policy = POLICY_RANDOM;
    epoch_mode = EPOCH_CURRENT;
    valid_only = 1;
    reset_grants = 0;
    reset_carry_on = 0;
    job_prompt = 0;
    prompt_start = 0;
    tables_ready = 0;
    loaded_case = CASE_A;
    rebuild_open = 0;
    irq_armed = 0;
    worst_latency = 0;
    latency_samples = 0;
    seen_bypass = 0;
    seen_refill_collision = 0;
    seen_streaming = 0;
    seen_one_cycle_gap = 0;
    core_down = 0;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    csr_outstanding = 0;
    ack_count = 0;
    last_ack_time = 0;
    reg_fall_time = 0;
    reg_monitor_on = 0;
    last_reset_time = 0;
    worst_access_cycles = 0;
    for (int v = 0; v < vc_slots; v++) share[v] = 0;
    for (int p = 0; p < port_count; p++) begin
      traffic_on[p] = 0;
      alloc_on[p] = 0;
      vc_use[p] = '0;
      idle_request[p] = 0;
      idle_now[p] = 0;
      idle_rise_cycle[p] = 0;
      inject_link[p] = 0;
      inject_grant[p] = 0;
      inject_grant_vc[p] = 0;
      link_hold[p] = 0;
      grant_mask[p] = '1;
      flit_serial[p] = 0;
      late_flits[p] = 0;
      late_grants[p] = 0;
      delivered[p] = 0;
      expected_link[p] = 0;
      expected_grant[p] = 0;
      expected_shadow[p] = 0;
      expected_route[p] = 0;
      out_next_valid[p] = 0;
      out_now_valid[p] = 0;
      out_next_vc[p] = 0;
      out_now_vc[p] = 0;
      last_out_known[p] = 0;
      request_prev[p] = '0;
      more_prev[p] = '0;
      port_prev[p] = '0;
      class_prev[p] = '0;
      grant_prev_vc[p] = -1;
      grant_now_vc[p] = -1;
      grant_legal[p] = 0;
      skip_grant[p] = 0;
      directed_first[p] = 0;
      directed_count[p] = 0;
      for (int v = 0; v < vc_slots; v++) begin
        partner_credit[p][v] = 0;
        packet_left[p][v] = 0;
        latency_start[p][v] = -1;
        last_grant[p][v] = -10;
        last_grant_tail[p][v] = 0;
        credit_total[p][v] = 0;
        credit_run[p][v] = 0;
        credit_last[p][v] = -10;
        clear_rings(p, v);
      end
      lnk_valid[p] = 0;
      lnk_head[p] = 0;
      lnk_tail[p] = 0;
      lnk_vc[p] = '0;
      lnk_data[p] = '0;
      lnk_idle[p] = 0;
      sa_gnt[p] = 0;
      sa_gnt_vc[p] = '0;
    end
    csr_req = 0;
    csr_we = 0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
  endtask

  task automatic load_cases();
    case_names = '{"a", "b", "c", "d0", "d1", "e0", "e1", "f0", "f1", "g0", "g1"};
    for (int i = 0; i < CASE_COUNT; i++) begin
      // No generated word has bits 7 to 5 set, so the fill marks a short file.
      for (int w = 0; w < CASE_WORDS; w++) load_buffer[w] = 32'hDEAD_BEEF;
      $readmemh($sformatf("tests/cases/route_%s.hex", case_names[i]), load_buffer);
      for (int w = 0; w < CASE_WORDS; w++) begin
        if ($isunknown(load_buffer[w]) || load_buffer[w] === 32'hDEAD_BEEF) begin
          $display("ERROR tests/cases/route_%s.hex is missing or short", case_names[i]);
          $display("BENCH FAIL");
          $finish;
        end
        case_words[i][w] = load_buffer[w];
      end
    end
  endtask

  initial begin
    logic [31:0] id;
    bit err;
    bit acked;
    // the design's assertions mean nothing until its resets have acted
    $assertoff;
    clear_state();
    rst_n = 0;
    reg_rst_n = 0;
    clk = 0;
    reg_clk = 0;
    core_down = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    prompt_start = test_name == "reset_limits" || test_name == "reset_start";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_port)) trace_port = -1;
    trace_registers = $test$plusargs("trace_registers");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    core_half_ps = int'(period_ns * 500.0);
    void'($urandom(seed));
    load_cases();
    check_model();
    $display("run %s, seed %0d, clk period %0d ps", test_name, seed, 2 * core_half_ps);
    run_clocks();

    // both resets at the minimum length, from whatever state the design starts in
    #20ns;
    take_release();
    $asserton;
    rst_n = 1;
    reg_rst_n = 1;
    reg_monitor_on = 1;

    // an access in the first cycle after the resets end
    csr_access(0, REG_ID, '0, id, err, acked, 400, 0, CHECK_READ, prompt_start);
    if (id[31:16] !== 16'h5254 || id[3:0] < 2 || id[3:0] > 6 || id[15:4] !== '0) begin
      $display("ERROR ID reads %h", id);
      $display("BENCH FAIL");
      $finish;
    end
    vcs = int'(id[3:0]);
    vc_mask = MAX_VCS'((1 << vcs) - 1);
    for (int v = 0; v < vcs; v++) share[v] = SLOTS / vcs + ((v < SLOTS % vcs) ? 1 : 0);
    for (int p = 0; p < port_count; p++)
      for (int v = 0; v < vc_slots; v++) begin
        if (partner_credit[p][v] > share[v])
          fail($sformatf("port %0d VC %0d gave %0d credits after reset, %0d slots", p, v, partner_credit[p][v], share[v]));
        owed_reset(p, v, share[v] - partner_credit[p][v], core_rise_cycle + RESET_CREDIT_LAG - CREDIT_LAG);
      end
    vcs_known = 1;
    note($sformatf("VCS %0d, %0d slots per VC", vcs, share[0]));

    case (test_name)
      "workload":     run_workload();
      "pressure":     run_pressure();
      "back_to_back": run_back_to_back();
      "collide":      run_collide();
      "drain":        run_drain();
      "epoch":        run_epoch();
      "errors":       run_errors();
      "registers":    run_registers();
      "reset_core":   run_reset_core();
      "reset_reg":    run_reset_reg();
      "reset_both":   run_reset_both();
      "reset_limits": run_reset_limits();
      "reset_start", "reset_first_access", "reset_min_alone", "reset_min_both", "reset_core_traffic",
      "reset_during_transfer":
                      reset_part(test_name);
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #300us;
    fail("watchdog: the run did not end");
    finished = 1;
    $display("BENCH FAIL");
    $finish;
  end

endmodule
