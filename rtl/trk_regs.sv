// =========================================================================
//  trk_regs.sv                       AHB-Lite registers and clock crossings
// =========================================================================

module trk_regs
  import trk_pkg::*;
(
  // AHB-Lite slave
  input  logic                                 fab_clk,
  input  logic                                 fab_rst_n,
  input  logic                                 hsel,
  input  logic             [11:0]              haddr,
  input  logic             [1:0]               htrans,
  input  logic                                 hwrite,
  input  logic             [2:0]               hsize,
  input  logic             [31:0]              hwdata,
  input  logic                                 hready,
  output logic                                 hreadyout,
  output logic                                 hresp,
  output logic             [31:0]              hrdata,

  // Core side
  input  logic                                 core_clk,
  input  logic                                 core_rst,
  output trk_cfg_t                             cfg_active,
  output logic                                 cfg_apply,
  input  logic             [15:0]              error_count,
  input  logic             [15:0]              report_count,
  input  trk_lane_status_t [NUM_LANES-1:0]     lane_status,
  output logic                                 stats_clear,

  // Memory test
  output logic                                 mbist_start,
  output logic             [1:0]               mbist_skip,
  input  trk_mbist_result_t                    mbist_result,

  input  logic                                 scan_en
);

  // Register map, word addresses
  localparam logic [3:0]  ADDR_ID         = 4'd0;
  localparam logic [3:0]  ADDR_CTX_ENABLE = 4'd1;
  localparam logic [3:0]  ADDR_THRESHOLD  = 4'd2;
  localparam logic [3:0]  ADDR_FILTER     = 4'd3;
  localparam logic [3:0]  ADDR_COMMIT     = 4'd4;
  localparam logic [3:0]  ADDR_STATUS     = 4'd5;
  localparam logic [3:0]  ADDR_ERRORS     = 4'd6;
  localparam logic [3:0]  ADDR_ABSORBED   = 4'd7;
  localparam logic [3:0]  ADDR_DROPPED    = 4'd8;
  localparam logic [3:0]  ADDR_REPORTS    = 4'd9;
  localparam logic [3:0]  ADDR_MON_MATCH  = 4'd10;
  localparam logic [3:0]  ADDR_MON_UPDATE = 4'd11;
  localparam logic [3:0]  ADDR_MON_WAIT   = 4'd12;
  localparam logic [3:0]  ADDR_MBIST_CONTROL = 4'd13;
  localparam logic [3:0]  ADDR_MBIST_STATUS  = 4'd14;
  localparam logic [3:0]  ADDR_MBIST_FAIL    = 4'd15;

  // Register values
  // The upper 24 bits of ID are the block's constant name; the revision
  // in bits 7:0 comes from one kept tie cell a bit (specification 6.9)
  localparam logic [23:0] ID_NAME         = 24'h54524B;
  localparam logic [7:0]  ID_REVISION     = 8'h03;
  localparam logic [15:0] THRESHOLD_RESET = 16'h2040;
  localparam logic [18:0] FILTER_RESET    = 19'h43232;
  localparam logic [2:0]  SIZE_WORD       = 3'b010;
  localparam logic [1:0]  TRANS_NONSEQ    = 2'b10;
  localparam logic [1:0]  TRANS_SEQ       = 2'b11;
  localparam logic [7:0]  CLEAR_KEY       = 8'h5A;
  localparam logic [7:0]  MBIST_KEY       = 8'hA5;

  // New fields lead, so the 1.0 bits keep their indices
  typedef struct packed {
    logic       mbist;
    logic [1:0] skip;
    logic       clear;
    trk_cfg_t   cfg;
    logic [3:0] tag;
  } commit_bus_t;

  typedef struct packed {
    trk_mbist_result_t mbist;
    logic [1:0]  mbist_refused;
    logic [3:0]  mbist_tag;
    logic [3:0]  tag_cleared;
    logic [15:0] errors;
    logic [15:0] absorbed;
    logic [15:0] dropped;
    logic [15:0] reports;
    logic [7:0]  mon_match;
    logic [7:0]  mon_update;
    logic [7:0]  mon_wait;
    logic        configured;
    logic [3:0]  tag_applied;
  } status_bus_t;

  logic fab_rst;

  assign fab_rst = ~fab_rst_n;

  // Crossing signals
  logic        commit_req;
  logic        commit_ack;
  commit_bus_t commit_bus;
  logic        status_req;
  logic        status_ack;
  status_bus_t status_bus;

  // =======================================================================
  //  Fabric side
  // =======================================================================

  // -----------------------------------------------------------------------
  //  Address phase
  // -----------------------------------------------------------------------

  logic       transfer;
  logic       mapped;
  logic       read_only;
  logic       refused;
  logic       read_phase;
  logic       write_phase;
  logic       error_wait;
  logic       error_resp;
  logic [3:0] data_addr;

  assign transfer = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
  assign mapped   = (hsize == SIZE_WORD) && (haddr[1:0] == 2'b00) && (haddr[11:2] <= 10'(ADDR_MBIST_FAIL));

  // A write to a read-only register is refused with the ERROR response, as
  // an unmapped transfer is (interface 1.4). Among the mapped words, only
  // CTX_ENABLE, THRESHOLD, FILTER, COMMIT and MBIST_CONTROL are written.
  assign read_only = (haddr[5:2] == ADDR_ID) || ((haddr[5:2] >= ADDR_STATUS) && (haddr[5:2] != ADDR_MBIST_CONTROL));
  assign refused   = transfer & (~mapped | (hwrite & read_only));

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      read_phase  <= 1'b0;
      write_phase <= 1'b0;
      error_wait  <= 1'b0;
      error_resp  <= 1'b0;
    end
    else begin
      // write_phase keeps its 1.3 term, so that the metal change of 1.4
      // leaves its register alone: after a refused write it is set for
      // the first ERROR cycle, with a read-only address in data_addr that
      // no register write decodes
      read_phase  <= transfer & mapped & ~hwrite;
      write_phase <= transfer & mapped & hwrite;
      error_wait  <= refused;
      error_resp  <= refused | error_wait;
    end
  end

  always_ff @(posedge fab_clk) begin
    data_addr <= haddr[5:2];
  end

  assign hreadyout = ~error_wait;
  assign hresp     = error_resp;

  // -----------------------------------------------------------------------
  //  Configuration registers
  // -----------------------------------------------------------------------

  logic        cfg_write;
  logic        cfg_clk;
  logic [31:0] ctx_enable;
  logic [15:0] threshold;
  logic [18:0] filter;

  assign cfg_write = write_phase && (data_addr == ADDR_CTX_ENABLE || data_addr == ADDR_THRESHOLD || data_addr == ADDR_FILTER);

  trk_clock_gate u_cfg_gate (
    .clk         (fab_clk),
    .enable      (cfg_write | fab_rst),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (fab_rst) begin
      ctx_enable <= 32'd0;
      threshold  <= THRESHOLD_RESET;
      filter     <= FILTER_RESET;
    end
    else if (write_phase) begin
      if (data_addr == ADDR_CTX_ENABLE)
        ctx_enable <= hwdata;
      if (data_addr == ADDR_THRESHOLD)
        threshold <= hwdata[15:0];
      if (data_addr == ADDR_FILTER)
        filter <= hwdata[18:0];
    end
  end

  // -----------------------------------------------------------------------
  //  Commit request
  // -----------------------------------------------------------------------

  logic        commit_write;
  logic        mbist_write;
  logic        request_write;
  logic        commit_pending;
  logic        commit_accept;
  logic        commit_ack_fab;
  logic        commit_overrun;
  logic [3:0]  tag_written;

  // A keyed start of the memory test is a request like a commit, and
  // crosses to the core on the held bus
  assign commit_write   = write_phase && data_addr == ADDR_COMMIT;
  assign mbist_write    = write_phase && data_addr == ADDR_MBIST_CONTROL && hwdata[0] && hwdata[15:8] == MBIST_KEY;
  assign request_write  = commit_write | mbist_write;
  assign commit_pending = commit_req | commit_ack_fab;
  assign commit_accept  = request_write & ~commit_pending;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      commit_req     <= 1'b0;
      commit_overrun <= 1'b0;
      tag_written    <= 4'd0;
    end
    else if (commit_accept) begin
      commit_req     <= 1'b1;
      commit_overrun <= 1'b0;
      tag_written    <= tag_written + 4'd1;
    end
    else begin
      if (commit_ack_fab)
        commit_req <= 1'b0;
      if (request_write)
        commit_overrun <= 1'b1;
    end
  end

  // The held bus has no reset, to keep a fabric reset from changing it
  // while the core samples it.
  always_ff @(posedge fab_clk) begin
    if (commit_accept & fab_rst_n) begin
      commit_bus.cfg.ctx_enable  <= ctx_enable;
      commit_bus.cfg.det_factor  <= threshold[7:0];
      commit_bus.cfg.fa_factor   <= threshold[15:8];
      commit_bus.cfg.gain_shift  <= filter[3:0];
      commit_bus.cfg.corr_shift  <= filter[7:4];
      commit_bus.cfg.power_shift <= filter[11:8];
      commit_bus.cfg.nf_shift    <= filter[15:12];
      commit_bus.cfg.max_age     <= filter[18:16];
      commit_bus.tag             <= tag_written + 4'd1;
      commit_bus.clear           <= commit_write && hwdata[2] && hwdata[15:8] == CLEAR_KEY;
      commit_bus.mbist           <= mbist_write;
      commit_bus.skip            <= hwdata[3:2];
    end
  end

  // -----------------------------------------------------------------------
  //  Memory test start
  // -----------------------------------------------------------------------

  logic       mbist_ignored;
  logic [1:0] mbist_skip_fab;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      mbist_ignored  <= 1'b0;
      mbist_skip_fab <= 2'd0;
    end
    else if (mbist_write & ~commit_pending) begin
      mbist_ignored  <= 1'b0;
      mbist_skip_fab <= hwdata[3:2];
    end
    else if (mbist_write) begin
      mbist_ignored  <= 1'b1;
    end
  end

  trk_sync u_commit_ack_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (commit_ack),
    .q   (commit_ack_fab)
  );

  // -----------------------------------------------------------------------
  //  Status copy
  // -----------------------------------------------------------------------

  logic        status_req_fab;
  logic        status_take;
  status_bus_t status_copy;

  trk_sync u_status_req_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (status_req),
    .q   (status_req_fab)
  );

  assign status_take = status_req_fab & ~status_ack;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      status_ack  <= 1'b0;
      status_copy <= '0;
    end
    else begin
      if (status_take) begin
        status_copy <= status_bus;
        status_ack  <= 1'b1;
      end
      else if (~status_req_fab)
        status_ack <= 1'b0;
    end
  end

  // A copy that shows a test running, followed by one that shows it
  // neither running nor done, means that a core reset ended the test
  logic status_taken;
  logic copy_was_busy;
  logic mbist_aborted;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      status_taken  <= 1'b0;
      copy_was_busy <= 1'b0;
      mbist_aborted <= 1'b0;
    end
    else begin
      status_taken <= status_take;
      if (status_take)
        copy_was_busy <= status_copy.mbist.busy;
      if (mbist_write & ~commit_pending)
        mbist_aborted <= 1'b0;
      else if (status_taken && copy_was_busy && !status_copy.mbist.busy && !status_copy.mbist.done)
        mbist_aborted <= 1'b1;
    end
  end

  // -----------------------------------------------------------------------
  //  Read data
  // -----------------------------------------------------------------------

  logic [7:0]  revision;
  logic [1:0]  mbist_refused;
  logic [31:0] read_word;

  assign mbist_refused = mbist_ignored ? 2'd3 : status_copy.mbist_refused;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    trk_revision_bit #(.VALUE(ID_REVISION[bit_index])) u_bit (.value(revision[bit_index]));
  end

  always_comb begin
    case (data_addr)
      ADDR_ID:         read_word = {ID_NAME, revision};
      ADDR_CTX_ENABLE: read_word = ctx_enable;
      ADDR_THRESHOLD:  read_word = {16'd0, threshold};
      ADDR_FILTER:     read_word = {13'd0, filter};
      ADDR_COMMIT:     read_word = {24'd0, tag_written, 2'd0, commit_overrun, commit_pending};
      ADDR_STATUS:     read_word = {20'd0, status_copy.tag_cleared, status_copy.tag_applied, 3'd0, status_copy.configured};
      ADDR_ERRORS:     read_word = {16'd0, status_copy.errors};
      ADDR_ABSORBED:   read_word = {16'd0, status_copy.absorbed};
      ADDR_DROPPED:    read_word = {16'd0, status_copy.dropped};
      ADDR_REPORTS:    read_word = {16'd0, status_copy.reports};
      ADDR_MON_MATCH:  read_word = {24'd0, status_copy.mon_match};
      ADDR_MON_UPDATE: read_word = {24'd0, status_copy.mon_update};
      ADDR_MON_WAIT:   read_word = {24'd0, status_copy.mon_wait};
      ADDR_MBIST_CONTROL: read_word = {28'd0, mbist_skip_fab, mbist_ignored, commit_pending};
      ADDR_MBIST_STATUS:  read_word = {20'd0, status_copy.mbist_tag, 2'd0, mbist_refused, mbist_aborted,
                                       status_copy.mbist.pass, status_copy.mbist.done, status_copy.mbist.busy};
      ADDR_MBIST_FAIL:    read_word = {status_copy.mbist.first_background, status_copy.mbist.first_element,
                                       status_copy.mbist.first_addr, status_copy.mbist.first_macro,
                                       status_copy.mbist.fail};
      default:         read_word = 32'd0;
    endcase
  end

  assign hrdata = read_phase ? read_word : 32'd0;

  // =======================================================================
  //  Core side
  // =======================================================================

  // -----------------------------------------------------------------------
  //  Configuration apply
  // -----------------------------------------------------------------------

  logic       commit_req_core;
  logic       commit_take;
  logic       configured;
  logic [3:0] tag_applied;
  logic [3:0] tag_cleared;

  trk_sync #(
    .STAGES (3)
  ) u_commit_req_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (commit_req),
    .q   (commit_req_core)
  );

  logic       mbist_request;
  logic [3:0] mbist_tag;
  logic [1:0] mbist_refused_core;
  logic       request_taken;
  logic       plain_commit;

  assign commit_take   = commit_req_core & ~commit_ack & ~request_taken;
  assign request_taken = cfg_apply | stats_clear | mbist_request;
  assign plain_commit  = ~commit_bus.clear & ~commit_bus.mbist;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_active  <= '0;
      cfg_apply   <= 1'b0;
      stats_clear <= 1'b0;
      commit_ack  <= 1'b0;
      configured  <= 1'b0;
      tag_applied <= 4'd0;
      tag_cleared <= 4'd0;
    end
    else begin
      cfg_apply   <= commit_take & plain_commit;
      stats_clear <= commit_take & commit_bus.clear;
      if (commit_take & plain_commit) begin
        cfg_active  <= commit_bus.cfg;
        tag_applied <= commit_bus.tag;
        configured  <= 1'b1;
      end
      if (commit_take & commit_bus.clear)
        tag_cleared <= commit_bus.tag;
      if (request_taken)
        commit_ack <= 1'b1;
      else if (~commit_req_core)
        commit_ack <= 1'b0;
    end
  end

  // -----------------------------------------------------------------------
  //  Memory test start
  // -----------------------------------------------------------------------

  // A start is refused while a test runs or a context is enabled in the
  // active configuration, and the refusal is kept until the next start
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mbist_request      <= 1'b0;
      mbist_skip         <= 2'd0;
      mbist_tag          <= 4'd0;
      mbist_refused_core <= 2'd0;
    end
    else begin
      mbist_request <= commit_take & commit_bus.mbist;
      if (commit_take & commit_bus.mbist)
        mbist_skip <= commit_bus.skip;

      // The tag, the refusal and the test's busy flag change on one edge,
      // so a status copy never shows the new tag with an old outcome
      if (mbist_request) begin
        mbist_tag <= commit_bus.tag;
        if (mbist_result.busy)
          mbist_refused_core <= 2'd2;
        else if (cfg_active.ctx_enable != '0)
          mbist_refused_core <= 2'd1;
        else
          mbist_refused_core <= 2'd0;
      end
    end
  end

  assign mbist_start = mbist_request & ~mbist_result.busy & (cfg_active.ctx_enable == '0);

  // -----------------------------------------------------------------------
  //  Lane totals
  // -----------------------------------------------------------------------

  trk_lane_status_t [NUM_LANES-1:0] lane_status_q;
  logic [17:0] absorbed_sum;
  logic [17:0] dropped_sum;
  logic [15:0] absorbed_total;
  logic [15:0] dropped_total;
  logic [7:0]  match_max;
  logic [7:0]  update_max;
  logic [7:0]  wait_max;
  logic [15:0] absorbed_total_q;
  logic [15:0] dropped_total_q;
  logic [7:0]  match_max_q;
  logic [7:0]  update_max_q;
  logic [7:0]  wait_max_q;

  // The lanes stand far apart, so their status takes one cycle of wire
  // before it is added up.
  always_ff @(posedge core_clk) begin
    if (core_rst)
      lane_status_q <= '0;
    else
      lane_status_q <= lane_status;
  end

  always_comb begin
    absorbed_sum = '0;
    dropped_sum  = '0;
    match_max    = '0;
    update_max   = '0;
    wait_max     = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      absorbed_sum = absorbed_sum + 18'(lane_status_q[lane].absorbed);
      dropped_sum  = dropped_sum + 18'(lane_status_q[lane].dropped);
      if (lane_status_q[lane].mon_match > match_max)
        match_max = lane_status_q[lane].mon_match;
      if (lane_status_q[lane].mon_update > update_max)
        update_max = lane_status_q[lane].mon_update;
      if (lane_status_q[lane].mon_wait > wait_max)
        wait_max = lane_status_q[lane].mon_wait;
    end
  end

  // Saturating sums
  assign absorbed_total = (absorbed_sum[17:16] != 2'd0) ? 16'hFFFF : absorbed_sum[15:0];
  assign dropped_total  = (dropped_sum[17:16] != 2'd0) ? 16'hFFFF : dropped_sum[15:0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      absorbed_total_q <= '0;
      dropped_total_q  <= '0;
      match_max_q      <= '0;
      update_max_q     <= '0;
      wait_max_q       <= '0;
    end else begin
      absorbed_total_q <= absorbed_total;
      dropped_total_q  <= dropped_total;
      match_max_q      <= match_max;
      update_max_q     <= update_max;
      wait_max_q       <= wait_max;
    end
  end

  // -----------------------------------------------------------------------
  //  Status snapshot
  // -----------------------------------------------------------------------

  logic        status_ack_core;
  logic        status_load;
  logic [1:0]  clear_hold;

  trk_sync #(
    .STAGES (3)
  ) u_status_ack_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  // The lane totals reach the snapshot two cycles after the lanes, so no
  // snapshot is loaded in the cycle of a clear or the two after it.
  always_ff @(posedge core_clk) begin
    if (core_rst)
      clear_hold <= 2'd0;
    else
      clear_hold <= {clear_hold[0], stats_clear};
  end

  // The snapshot has no reset and never loads in the core reset, because
  // the fabric may still take it on a request that the reset has just
  // cleared.
  assign status_load = ~core_rst & ~status_req & ~status_ack_core & ~stats_clear & ~(|clear_hold);

  always_ff @(posedge core_clk) begin
    if (core_rst)
      status_req <= 1'b0;
    else if (status_load)
      status_req <= 1'b1;
    else if (status_ack_core)
      status_req <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_bus.errors      <= error_count;
      status_bus.absorbed    <= absorbed_total_q;
      status_bus.dropped     <= dropped_total_q;
      status_bus.reports     <= report_count;
      status_bus.mon_match   <= match_max_q;
      status_bus.mon_update  <= update_max_q;
      status_bus.mon_wait    <= wait_max_q;
      status_bus.configured  <= configured;
      status_bus.tag_applied <= tag_applied;
      status_bus.tag_cleared <= tag_cleared;
      status_bus.mbist_tag     <= mbist_tag;
      status_bus.mbist_refused <= mbist_refused_core;
      status_bus.mbist         <= mbist_result;
    end
  end

  // -----------------------------------------------------------------------
  //  Assertions
  // -----------------------------------------------------------------------

  // The fabric copies the status bus only while the core holds its request,
  // except just after a core reset has cleared the request
  assert property (@(posedge fab_clk) disable iff (fab_rst !== 1'b0) $past(1'b1, 8) |->
    (status_take |-> status_req || core_rst || $past(core_rst, 1) || $past(core_rst, 2) || $past(core_rst, 3)))
    else $error("trk_regs: status copied without a request");

endmodule
