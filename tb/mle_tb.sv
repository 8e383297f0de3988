`timescale 1ns/1ps

module mle_tb;

  import mle_model_pkg::*;

  // REGISTER MAP

  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_STATUS         = 12'h004;
  localparam bit [11:0] REG_MBIST_RESULT   = 12'h008;
  localparam bit [11:0] REG_MATCH_LO       = 12'h010;
  localparam bit [11:0] REG_MATCH_HI       = 12'h014;
  localparam bit [11:0] REG_IGNORE_LO      = 12'h018;
  localparam bit [11:0] REG_IGNORE_HI      = 12'h01C;
  localparam bit [11:0] REG_SOURCE         = 12'h020;
  localparam bit [11:0] REG_OFFSET         = 12'h024;
  localparam bit [11:0] REG_LENGTH         = 12'h028;
  localparam bit [11:0] REG_CONTROL        = 12'h02C;
  localparam bit [11:0] REG_BUFFER_LO      = 12'h030;
  localparam bit [11:0] REG_BUFFER_HI      = 12'h034;
  localparam bit [11:0] REG_COMMAND        = 12'h040;
  localparam bit [11:0] REG_COMMAND_STATUS = 12'h044;
  localparam bit [11:0] REG_COUNTS         = 12'h048;
  localparam bit [11:0] REG_FREE           = 12'h04C;
  localparam bit [11:0] REG_MBIST_CONTROL  = 12'h050;

  localparam bit [31:0] ID_VALUE     = 32'h4D4C_4501;
  localparam bit [31:0] IDCODE_VALUE = 32'h14D4_C001;

  localparam bit [3:0] IR_IDCODE       = 4'b0001;
  localparam bit [3:0] IR_MBIST_START  = 4'b0100;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam bit [3:0] IR_BYPASS       = 4'b1111;

  localparam int COMMAND_APPEND      = 1;
  localparam int COMMAND_READ_COUNTS = 2;

  // Two March C- runs of 10 x 256 + 16 cycles could not finish in this time
  localparam int MBIST_ONE_RUN = 2 * (10 * 256 + 16) - 200;

  // March C- makes 10 accesses to each word, and the single-port buffer
  // macro takes one access a cycle, so no complete run is shorter
  localparam int MBIST_SHORTEST = 10 * 256;

  // CLOCKS AND RESETS

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;

  realtime clk_period;
  realtime hclk_half;
  realtime tck_half;
  bit      drift;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.888;
    hclk_half = 1.25;
    tck_half = 10.0;
  end

  initial begin
    #(0.001);
    forever #(clk_period / 2) clk = ~clk;
  end

  // Every eighth half period of hclk and every fourth of tck is stretched by
  // 1 ps when drifting, so the phases slide slowly against clk.
  initial begin
    int half;
    half = 0;
    #(0.1731);
    forever begin
      #(hclk_half + ((drift && half % 8 == 0) ? 0.001 : 0.0));
      hclk = ~hclk;
      half++;
    end
  end

  initial begin
    int half;
    half = 0;
    #(3.2917);
    forever begin
      #(tck_half + ((drift && half % 4 == 0) ? 0.001 : 0.0));
      tck = ~tck;
      half++;
    end
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN

  logic         hdr_valid;
  logic         hdr_ready;
  logic [127:0] hdr_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         tap_tdi;
  logic         tap_tms;
  logic         tap_tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  logic [15:0]  scan_out;

  mle_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tap_tdi       (tap_tdi),
    .tap_tms       (tap_tms),
    .tap_tdo       (tap_tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  mle_tb_ahb u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  mle_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  // ERRORS

  mle_model model;
  string    test_name;
  int       errors = 0;
  bit       judging = 1'b0;              // outputs are judged once the first reset has acted

  task automatic fail(string text);
    $display("ERROR %t %s: %s", $realtime, test_name, text);
    errors++;
    if (errors > 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish(0);
    end
  endtask

  task automatic note(string text);
    $display("%t %s: %s", $realtime, test_name, text);
  endtask

  // HEADER SOURCE

  localparam int SOURCE_QUEUE    = 0;    // headers from hdr_queue only
  localparam int SOURCE_WORKLOAD = 1;    // mostly hits on a persistent list
  localparam int SOURCE_RANDOM   = 2;    // hits, misses and fits at the edge

  header_t hdr_queue[$];
  header_t hdr_current;
  int      hdr_source = SOURCE_QUEUE;
  int      hdr_gap_pct = 0;
  longint  accept_count = 0;
  realtime ready_log[$];                 // clk edges with hdr_ready high, while logging
  bit      ready_logging = 1'b0;

  function automatic bit [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic header_t header_for(entry_t e, int fit);
    header_t   h;
    bit [31:0] room;
    h.match_bits = e.match_bits ^ (random64() & e.ignore_bits);
    h.source = e.any_source ? $urandom_range(7) : e.source;
    room = (e.offset > e.length) ? 32'd0 : e.length - e.offset;
    case (fit)
      0: h.length = (room > 4096) ? $urandom_range(4096) : $urandom_range(room);
      1: h.length = room;
      default: h.length = room + 1;
    endcase
    return h;
  endfunction

  function automatic header_t random_header();
    header_t h;
    h.match_bits = random64();
    h.source = $urandom_range(7);
    h.length = $urandom_range(2048);
    return h;
  endfunction

  function automatic bit pick_entry(output entry_t e);
    int total;
    int n;
    total = model.count(0) + model.count(1);
    if (total == 0)
      return 0;
    n = $urandom_range(total - 1);
    e = (n < model.count(0)) ? model.lists[0][n] : model.lists[1][n - model.count(0)];
    return 1;
  endfunction

  function automatic bit next_header(output header_t h);
    entry_t e;
    int     roll;
    if (hdr_queue.size() > 0) begin
      h = hdr_queue.pop_front();
      return 1;
    end
    roll = $urandom_range(99);
    case (hdr_source)
      SOURCE_WORKLOAD: begin
        if (roll < 90 && pick_entry(e))
          h = header_for(e, 0);
        else
          h = random_header();
        return 1;
      end
      SOURCE_RANDOM: begin
        if (roll < 70 && pick_entry(e))
          h = header_for(e, 0);
        else if (roll < 80 && pick_entry(e))
          h = header_for(e, 1);
        else if (roll < 85 && pick_entry(e))
          h = header_for(e, 2);
        else if (roll < 90 && pick_entry(e)) begin
          h = header_for(e, 0);
          h.source = h.source ^ 32'h8000_0000;
        end
        else
          h = random_header();
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  // CORE PORT MONITOR

  int      res_stall_pct = 0;
  bit      res_hold = 1'b0;
  int      res_credit = 0;               // results let through while res_hold is set
  bit [127:0] last_result = '0;
  longint  res_hold_until = 0;           // res_ready low until this cycle
  longint  result_count = 0;
  longint  result_cycles[$];             // cycle of each result while measuring
  realtime result_times[$];
  bit      measuring = 1'b0;
  bit      reset_fell = 1'b0;            // rst_n fell since the last clk edge
  bit      hdr_taken = 1'b0;             // hdr_current went at the last edge
  bit      offered = 1'b0;
  bit      taken = 1'b0;
  bit [127:0] offered_data = '0;
  bit      ready_mid = 1'b0;
  bit      valid_mid = 1'b0;
  bit      mid_sampled = 1'b0;
  int      release_edges = -1;           // clk edges since the rst_n release, until hdr_ready

  // Everything is sampled here, at the edge, so that the design's updates
  // from the same edge are never seen.
  always @(posedge clk) begin
    if (judging && !rst_n && ((hdr_valid && hdr_ready) || (res_valid && res_ready)))
      fail("handshake completed at an edge with rst_n low");

    // hdr_ready and res_valid only move at clk edges and with rst_n, so
    // they cannot follow hdr_valid, hdr_data or res_ready within a cycle.
    if (judging && rst_n && mid_sampled && !reset_fell && (hdr_ready !== ready_mid || res_valid !== valid_mid))
      fail("hdr_ready or res_valid changed between clk edges");
    mid_sampled = 1'b0;

    if (release_edges >= 0 && rst_n) begin
      release_edges++;
      if (hdr_ready === 1'b1)
        release_edges = -1;
      else if (release_edges >= (test_mode ? READY_RELEASE_EDGES_TEST : READY_RELEASE_EDGES)) begin
        fail($sformatf("hdr_ready not high within %0d clk edges of the rst_n release", release_edges));
        release_edges = -1;
      end
    end

    if (ready_logging && rst_n && hdr_ready === 1'b1)
      ready_log.push_back($realtime);

    if (judging && rst_n && hdr_valid && hdr_ready) begin
      model.accept(hdr_current, $realtime);
      accept_count++;
      hdr_taken = 1'b1;
    end

    if (judging && rst_n) begin
      if (offered && !taken && !reset_fell && (!res_valid || res_data !== offered_data))
        fail($sformatf("res_valid withdrawn or res_data changed before the transfer (%h)", offered_data));
      if (res_valid && res_ready) begin
        if (!model.result(res_data, $realtime))
          fail(model.message);
        result_count++;
        last_result = res_data;
        if (res_hold && res_credit > 0)
          res_credit--;
        if (measuring) begin
          result_cycles.push_back(cycle);
          result_times.push_back($realtime);
        end
      end
      offered = res_valid;
      taken = res_valid && res_ready;
      offered_data = res_data;
    end
    else begin
      offered = 0;
    end
    reset_fell = 1'b0;
  end

  // HEADER AND RESULT DRIVERS

  initial begin
    hdr_valid = 1'b0;
    hdr_data = '0;
    hdr_current = '0;
    res_ready = 1'b0;
    forever begin
      @(posedge clk);
      #(clk_period / 20);
      ready_mid = hdr_ready;
      valid_mid = res_valid;
      mid_sampled = 1'b1;
      #(clk_period / 20);
      if (hdr_taken) begin
        hdr_valid = 1'b0;
        hdr_taken = 1'b0;
      end
      if (!hdr_valid) begin
        if ($urandom_range(99) >= hdr_gap_pct && next_header(hdr_current)) begin
          hdr_valid = 1'b1;
          hdr_data = hdr_current;
        end
        else begin
          hdr_data = {random64(), random64()};
        end
      end
      res_ready = (!res_hold || res_credit > 0) && cycle >= res_hold_until && $urandom_range(99) >= res_stall_pct;
    end
  end

  // RESET EDGES

  // Both outputs fall with rst_n, not at the next edge
  always @(negedge rst_n) begin
    reset_fell = 1'b1;
    release_edges = -1;
    if (judging) begin
      model.clear();
      hdr_taken = 1'b0;
      #(0.001);
      if (hdr_ready !== 1'b0 || res_valid !== 1'b0)
        fail("hdr_ready or res_valid still high 1 ps after rst_n fell");
    end
  end

  // After the release, hdr_ready rises within 8 clk cycles
  always @(posedge rst_n)
    if (judging)
      release_edges = 0;

  // REGISTER ACCESS

  bit         ahb_busy = 1'b0;
  bit [31:0]  staged[bit [11:0]];        // last value written to each staging register
  int         fabric_edges = 0;          // hclk edges since hresetn was released
  bit [31:0]  counts_held = 0;           // COUNTS and FREE as the last READ_COUNTS left them
  bit [31:0]  free_held = 0;
  bit         counts_known = 1'b0;       // cleared where a reset cuts a READ_COUNTS

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      fabric_edges <= 0;
    else if (fabric_edges < 1000)
      fabric_edges <= fabric_edges + 1;

  // Software leaves this many hclk cycles after hresetn before it writes
  // COMMAND
  localparam int COMMAND_GAP = 100;

  task automatic command_gap();
    while (fabric_edges <= COMMAND_GAP)
      @(posedge hclk);
  endtask

  task automatic ahb_lock();
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  task automatic reg_access(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size,
                            output bit [31:0] rdata, output bit error);
    if (write && addr == REG_COMMAND)
      command_gap();
    ahb_lock();
    u_ahb.clear();
    u_ahb.push(write, addr, wdata, size);
    u_ahb.run();
    rdata = u_ahb.ops[0].rdata;
    error = u_ahb.ops[0].error;
    ahb_unlock();
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit        error;
    reg_access(1'b1, addr, data, 3'b010, unused, error);
    if (error)
      fail($sformatf("write of %h to %h got ERROR", data, addr));
    if (addr >= REG_MATCH_LO && addr <= REG_BUFFER_HI)
      staged[addr] = data;
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    reg_access(1'b0, addr, 0, 3'b010, data, error);
    if (error)
      fail($sformatf("read of %h got ERROR", addr));
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
  endtask

  task automatic expect_error(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size = 3'b010);
    bit [31:0] unused;
    bit        error;
    reg_access(write, addr, wdata, size, unused, error);
    if (!error)
      fail($sformatf("%s of %h at %h size %0d got OKAY, expected ERROR",
                     write ? "write" : "read", wdata, addr, size));
  endtask

  task automatic wait_hclk(int n);
    repeat (n)
      @(posedge hclk);
  endtask

  task automatic wait_clk(int n);
    repeat (n)
      @(posedge clk);
  endtask

  // COMMANDS

  int append_id = 0;
  int code_count[4] = '{0, 0, 0, 0};     // APPEND outcomes by code
  int last_command_hclk = 0;             // hclk cycles from COMMAND write to done seen

  function automatic bit [31:0] staging_word(entry_t e, bit [11:0] addr);
    case (addr)
      REG_MATCH_LO:  return e.match_bits[31:0];
      REG_MATCH_HI:  return e.match_bits[63:32];
      REG_IGNORE_LO: return e.ignore_bits[31:0];
      REG_IGNORE_HI: return e.ignore_bits[63:32];
      REG_SOURCE:    return e.source;
      REG_OFFSET:    return e.offset;
      REG_LENGTH:    return e.length;
      REG_CONTROL:   return {7'd0, e.overflow, 5'd0, e.any_source, e.local_managed, e.use_once, e.min_free};
      REG_BUFFER_LO: return e.buffer[31:0];
      default:       return {e.tag, e.buffer[39:32]};
    endcase
  endfunction

  // Writes the staging registers that differ and the COMMAND, with a status
  // read right behind that must already show busy.
  task automatic start_command(int command, entry_t e, bit with_entry, output bit refused,
                               output realtime write_time);
    bit [31:0] status;
    int        command_op;
    command_gap();
    ahb_lock();
    u_ahb.clear();
    if (with_entry)
      for (bit [11:0] addr = REG_MATCH_LO; addr <= REG_BUFFER_HI; addr += 4) begin
        bit [31:0] word = staging_word(e, addr);
        if (!staged.exists(addr) || staged[addr] != word) begin
          u_ahb.push(1'b1, addr, word);
          staged[addr] = word;
        end
      end
    command_op = u_ahb.ops.size();
    u_ahb.push(1'b1, REG_COMMAND, command);
    u_ahb.push(1'b0, REG_COMMAND_STATUS);
    u_ahb.run();
    foreach (u_ahb.ops[i])
      if (i < command_op && u_ahb.ops[i].error)
        fail($sformatf("staging write to %h got ERROR", u_ahb.ops[i].addr));
    refused = u_ahb.ops[command_op].error;
    write_time = u_ahb.ops[command_op].end_time;
    status = u_ahb.ops[command_op + 1].rdata;
    if (u_ahb.ops[command_op + 1].error)
      fail("COMMAND_STATUS read got ERROR");
    else if (!refused && status[1:0] != 2'b01)
      fail($sformatf("COMMAND_STATUS %h right after the COMMAND write, expected busy and not done", status));
    ahb_unlock();
  endtask

  task automatic wait_command(output bit [31:0] status, output realtime done_time);
    int polls;
    polls = 0;
    forever begin
      bit [31:0] data;
      bit        error;
      reg_access(1'b0, REG_COMMAND_STATUS, 0, 3'b010, data, error);
      polls++;
      if (error)
        fail("COMMAND_STATUS read got ERROR");
      if (data[1]) begin
        status = data;
        done_time = u_ahb.ops[0].end_time;
        if (data[0])
          fail($sformatf("COMMAND_STATUS %h shows busy and done", data));
        if (data[7:4] != 0 || data[31:16] != 0)
          fail($sformatf("COMMAND_STATUS %h has reserved bits set", data));
        break;
      end
      if (!data[0])
        fail($sformatf("COMMAND_STATUS %h shows neither busy nor done", data));
      if (polls > 400) begin
        fail("command not done after 400 polls");
        status = 32'hFFFF_FFFF;
        done_time = $realtime;
        break;
      end
    end
  endtask

  // abort_ok is set where MBIST or a core reset may end the command
  task automatic append(entry_t e, output int code, output bit [7:0] handle, input bit abort_ok = 0);
    bit        refused;
    realtime   write_time;
    realtime   done_time;
    bit [31:0] status;
    append_id++;
    e.id = append_id;
    e.handle_known = 0;
    model.issue_append(e, $realtime);
    start_command(COMMAND_APPEND, e, 1'b1, refused, write_time);
    if (refused) begin
      fail("APPEND command write got ERROR");
      void'(model.append_done(e.id, CODE_ABORTED, 0, $realtime));
      code = CODE_ABORTED;
      handle = 0;
      return;
    end
    wait_command(status, done_time);
    last_command_hclk = $rtoi((done_time - write_time) / (2 * hclk_half));
    code = status[3:2];
    handle = status[15:8];
    if (status == 32'hFFFF_FFFF)
      finish_run();
    code_count[code]++;
    if (code == CODE_ABORTED && !abort_ok)
      fail("APPEND answered ABORTED with no MBIST or core reset");
    if (!model.append_done(e.id, code, handle, done_time))
      fail(model.message);
  endtask

  // Appends until the engine takes the entry. Refusals are checked by the
  // model and retried at once.
  task automatic append_retry(entry_t e, output bit [7:0] handle, input int tries = 2000);
    int code;
    for (int i = 0; i < tries; i++) begin
      append(e, code, handle);
      if (code == CODE_OK || errors > 0)
        return;
    end
    fail($sformatf("APPEND refused on every try, with %0d and %0d entries live and %0d pending",
                   model.count(0), model.count(1), model.pending.size()));
  endtask

  task automatic append_ok(entry_t e, output bit [7:0] handle);
    int code;
    append(e, code, handle);
    if (code != CODE_OK)
      fail($sformatf("APPEND answered %0d with %0d and %0d entries live", code,
                     model.count(0), model.count(1)));
  endtask

  // With poke_busy set, a second COMMAND write while busy must get ERROR
  task automatic read_counts(output bit [31:0] counts, output bit [31:0] free, input bit abort_ok = 0,
                             input bit poke_busy = 0);
    counts_check_t bounds;
    bit            refused;
    realtime       write_time;
    realtime       done_time;
    bit [31:0]     status;
    entry_t        none;
    bounds = model.counts_bounds($realtime);
    start_command(COMMAND_READ_COUNTS, none, 1'b0, refused, write_time);
    if (refused) begin
      fail("READ_COUNTS command write got ERROR");
      return;
    end
    if (poke_busy)
      expect_error(1'b1, REG_COMMAND, COMMAND_APPEND);
    wait_command(status, done_time);
    if (status[3:2] == CODE_ABORTED) begin
      if (!abort_ok)
        fail("READ_COUNTS answered ABORTED");
      counts_kept("MBIST");
      return;
    end
    if (status[3:2] != CODE_OK)
      fail($sformatf("READ_COUNTS answered code %0d", status[3:2]));
    reg_read(REG_COUNTS, counts);
    reg_read(REG_FREE, free);
    counts_held = counts;
    free_held = free;
    counts_known = 1;
    if (!model.counts_seen(bounds, counts, free))
      fail(model.message);
  endtask

  // COUNTS and FREE change only with READ_COUNTS and hresetn
  task automatic counts_unchanged();
    if (counts_known) begin
      expect_reg(REG_COUNTS, counts_held);
      expect_reg(REG_FREE, free_held);
    end
  endtask

  // After a READ_COUNTS that ended ABORTED
  task automatic counts_kept(string cause);
    bit [31:0] counts;
    bit [31:0] free;
    reg_read(REG_COUNTS, counts);
    reg_read(REG_FREE, free);
    if (counts_known && !model.aborted_counts(cause, counts_held, free_held, counts, free))
      fail(model.message);
    counts_held = counts;
    free_held = free;
    counts_known = 1;
  endtask

  task automatic check_counts();
    bit [31:0] counts;
    bit [31:0] free;
    read_counts(counts, free);
  endtask

  // ENTRIES

  function automatic entry_t persistent_entry(bit [63:0] match_bits, bit overflow);
    entry_t e;
    e.match_bits = match_bits;
    e.ignore_bits = 0;
    e.source = $urandom_range(7);
    e.any_source = $urandom_range(3) == 0;
    e.offset = $urandom_range(255);
    e.length = 32'hFFFF_FF00 + $urandom_range(255);
    e.min_free = 0;
    e.use_once = 0;
    e.local_managed = 0;
    e.overflow = overflow;
    e.buffer = {$urandom_range(255), $urandom};
    e.tag = $urandom;
    e.handle = 0;
    e.handle_known = 0;
    e.id = 0;
    return e;
  endfunction

  function automatic entry_t use_once_entry(bit [63:0] match_bits, bit overflow);
    entry_t e = persistent_entry(match_bits, overflow);
    e.use_once = 1;
    e.any_source = 1;
    e.offset = 0;
    e.length = 32'h0001_0000;
    return e;
  endfunction

  function automatic entry_t random_entry();
    entry_t e;
    int     kind;
    e = persistent_entry(random64(), $urandom_range(9) < 3);
    kind = $urandom_range(99);
    case ($urandom_range(3))
      0: e.ignore_bits = 0;
      1: e.ignore_bits = 64'hFF;
      2: e.ignore_bits = random64() & random64() & random64();
      default: e.ignore_bits = {32'hFFFF_FFFF, 32'h0};
    endcase
    e.any_source = $urandom_range(2) == 0;
    if (kind < 35) begin
      e.use_once = 1;
      e.local_managed = $urandom_range(3) == 0;
      e.length = $urandom_range(8192);
      e.offset = $urandom_range(e.length);
    end
    else if (kind < 70) begin
      e.local_managed = 1;
      e.length = 1024 + $urandom_range(16384);
      e.offset = $urandom_range(e.length);
      e.min_free = $urandom_range(1024);
    end
    else if (kind < 75) begin
      e.local_managed = $urandom_range(1);
      e.length = $urandom_range(4096);
      e.offset = e.length + 1 + $urandom_range(16);
    end
    else if (kind < 80) begin
      e.local_managed = 1;
      e.offset = 32'hFFFF_F000 + $urandom_range(4095);
      e.length = 32'hFFFF_FFFF;
      e.min_free = 16'hFFFF;
    end
    else if (kind < 85) begin
      e.buffer = 40'hFF_FFFF_FF00 + $urandom_range(255);
      e.offset = 32'hFFFF_0000 + $urandom_range(255);
      e.length = 32'hFFFF_FFFF;
    end
    return e;
  endfunction

  // TRAFFIC

  task automatic send(header_t h);
    hdr_queue.push_back(h);
  endtask

  task automatic send_for(entry_t e);
    hdr_queue.push_back(header_for(e, 0));
  endtask

  // Waits until every queued header is accepted and answered, with the
  // generator stopped
  task automatic drain(int limit = 20000);
    int waited;
    int source;
    source = hdr_source;
    hdr_source = SOURCE_QUEUE;
    waited = 0;
    while ((hdr_queue.size() > 0 || hdr_valid || model.outstanding() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d headers unanswered after %0d cycles (%0d queued)", model.outstanding(), limit,
                     hdr_queue.size()));
    hdr_source = source;
  endtask

  // Sends headers for every entry, pending ones included, until the lists
  // are empty. Only for lists without persistent entries.
  task automatic consume_all();
    for (int round = 0; round < 20 && model.live_total() + model.pending.size() > 0; round++) begin
      foreach (model.lists[0][i])
        send_for(model.lists[0][i]);
      foreach (model.lists[1][i])
        send_for(model.lists[1][i]);
      foreach (model.pending[i])
        send_for(model.pending[i].entry);
      drain();
    end
  endtask

  task automatic traffic_off();
    hdr_source = SOURCE_QUEUE;
    hdr_queue.delete();
    res_hold = 0;
    res_stall_pct = 0;
    drain();
  endtask

  // Waits past the model's window, so that counts and refusals are exact
  task automatic settle();
    drain();
    wait_clk(520);
  endtask

  function automatic int clk_cycles(realtime from, realtime to);
    return $rtoi((to - from) / clk_period);
  endfunction

  // SIDE PROCESSES

  // Concurrent steps start with join_none and are counted here. Verilator
  // loses the join state of a fork ... join when it splits a long function.
  int side_running = 0;

  task automatic wait_sides();
    wait (side_running == 0);
  endtask

  // POWER-ON

  // Every run starts from all three resets asserted together, at their
  // minimum lengths in the resets run, and makes the first access on each
  // port as soon as its reset ends.
  task automatic power_on(bit minimum);
    realtime core_length;
    realtime fabric_length;
    realtime tap_length;
    core_length = minimum ? 40.0 : 60.0;
    fabric_length = minimum ? 2 * (2 * hclk_half) : 20.0;
    tap_length = minimum ? 2 * tck_half : 40.0;
    #(0.01);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    judging = 1'b1;
    hdr_queue.push_back(random_header());
    side_running += 2;
    fork
      begin
        #(core_length);
        rst_n = 1'b1;
        side_running--;
      end
      begin
        #(tap_length);
        trst_n = 1'b1;
        first_tap_access();
        side_running--;
      end
    join_none
    #(fabric_length);
    hresetn = 1'b1;
    first_ahb_access();
    wait_sides();
    drain();
    wait_status_out_of_reset();
  endtask

  task automatic first_ahb_access();
    staged.delete();
    ahb_lock();
    u_ahb.clear();
    u_ahb.push(1'b0, REG_ID);
    u_ahb.push(1'b1, REG_MATCH_LO, 32'h5A5A_0F0F);
    u_ahb.push(1'b0, REG_MATCH_LO);
    u_ahb.push(1'b0, REG_SOURCE);
    u_ahb.push(1'b0, REG_COMMAND_STATUS);
    u_ahb.push(1'b0, REG_COUNTS);
    u_ahb.push(1'b0, REG_FREE);
    for (bit [11:0] addr = REG_MATCH_HI; addr <= REG_BUFFER_HI; addr += 4)
      u_ahb.push(1'b0, addr);
    u_ahb.run();
    foreach (u_ahb.ops[i]) begin
      if (u_ahb.ops[i].error)
        fail($sformatf("first access after hresetn, %h got ERROR", u_ahb.ops[i].addr));
      else if (i >= 7 && u_ahb.ops[i].rdata != 0)
        fail($sformatf("staging register %h reads %h after hresetn, expected 0", u_ahb.ops[i].addr,
                       u_ahb.ops[i].rdata));
    end
    if (u_ahb.ops[5].rdata != 0 || u_ahb.ops[6].rdata != 0)
      fail($sformatf("COUNTS %h and FREE %h after hresetn, expected 0", u_ahb.ops[5].rdata, u_ahb.ops[6].rdata));
    counts_held = 0;
    free_held = 0;
    counts_known = 1;
    if (u_ahb.ops[0].rdata != ID_VALUE)
      fail($sformatf("ID reads %h in the first cycle after hresetn", u_ahb.ops[0].rdata));
    if (u_ahb.ops[2].rdata != 32'h5A5A_0F0F)
      fail($sformatf("ENTRY_MATCH_LO reads back %h after hresetn", u_ahb.ops[2].rdata));
    if (u_ahb.ops[3].rdata != 0)
      fail($sformatf("ENTRY_SOURCE reads %h after hresetn, expected 0", u_ahb.ops[3].rdata));
    if (u_ahb.ops[4].rdata != 0)
      fail($sformatf("COMMAND_STATUS reads %h after hresetn, expected 0", u_ahb.ops[4].rdata));
    staged[REG_MATCH_LO] = 32'h5A5A_0F0F;
    ahb_unlock();
  endtask

  task automatic first_tap_access();
    bit [63:0] out;
    u_tap.shift_dr(32, 0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n reads %h", out[31:0]));
  endtask

  // STATUS[0] may lag the rst_n release by 3 hclk cycles
  task automatic wait_status_out_of_reset();
    bit [31:0] status;
    wait_hclk(4);
    reg_read(REG_STATUS, status);
    if (status[0])
      fail($sformatf("STATUS %h shows the core in reset 4 hclk cycles after rst_n", status));
  endtask

  // Staging registers clear with hresetn
  task automatic staged_cleared();
    for (bit [11:0] addr = REG_MATCH_LO; addr <= REG_BUFFER_HI; addr += 4)
      staged[addr] = 0;
  endtask

  // TESTS

  function automatic bit [63:0] tagged_bits(bit [15:0] group, int index);
    return {group, 16'(index), $urandom};
  endfunction

  task automatic traffic(int source, int gap_pct, int stall_pct);
    hdr_source = source;
    hdr_gap_pct = gap_pct;
    res_stall_pct = stall_pct;
    res_hold = 0;
  endtask

  task automatic fill(int n, bit random_kind);
    bit [7:0] handle;
    int       code;
    for (int i = 0; i < n; i++) begin
      if (random_kind)
        append(random_entry(), code, handle);
      else
        append_ok(persistent_entry(random64(), i % 3 == 2), handle);
    end
  endtask

  // Core reset at a point between clk edges. The register port is checked
  // while the core is held. The COMMAND write of that check waits out the
  // software gap behind a fabric reset, so the gap is left first.
  task automatic core_reset_pulse(realtime length);
    command_gap();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    side_running++;
    fork
      begin
        #(length);
        rst_n = 1'b1;
        side_running--;
      end
    join_none

    // STATUS is sampled at the fifth hclk edge after the fall, because the
    // reset may take 4 hclk cycles to show there
    wait_hclk(3);
    if (rst_n == 1'b0) begin
      bit [31:0] status;
      reg_read(REG_STATUS, status);
      if (rst_n == 1'b0 && !status[0])
        fail($sformatf("STATUS %h does not show the core in reset", status));
      expect_error(1'b1, REG_COMMAND, COMMAND_READ_COUNTS);
      expect_error(1'b1, REG_MBIST_CONTROL, 1);
    end
    wait_sides();
    wait_status_out_of_reset();
  endtask

  task automatic check_empty();
    bit [31:0] counts;
    bit [31:0] free;
    read_counts(counts, free);
    if (counts != 0 || free != {16'd16, 16'd256})
      fail($sformatf("COUNTS %h and FREE %h, expected empty lists and a full pool", counts, free));
  endtask

  // WORKLOAD

  task automatic test_workload();
    bit [7:0] handle;
    int       starts[$];
    int       from;
    int       to;
    real      rate;

    // 160 priority and 96 overflow entries fill all 16 segments
    for (int i = 0; i < 256; i++) begin
      entry_t e = persistent_entry(random64(), i >= 160);
      if (i % 4 == 1)
        e.ignore_bits = 64'hFF;
      append_ok(e, handle);
    end
    settle();
    check_counts();

    // Passes show as bursts of results, so a new pass starts after a gap
    traffic(SOURCE_WORKLOAD, 0, 0);
    result_cycles.delete();
    result_times.delete();
    measuring = 1;
    for (int waited = 0; waited < 6000; waited += 64) begin
      wait_clk(64);
      starts.delete();
      foreach (result_cycles[i])
        if (i == 0 || result_cycles[i] - result_cycles[i - 1] > 16)
          starts.push_back(i);
      if (starts.size() >= 12)
        break;
    end
    measuring = 0;
    hdr_source = SOURCE_QUEUE;

    if (starts.size() >= 12) begin
      from = starts[2];
      to = starts[10];
      note($sformatf("results per pass: %0d %0d %0d %0d, pass period %0d cycles", starts[3] - starts[2],
                     starts[4] - starts[3], starts[5] - starts[4], starts[6] - starts[5],
                     result_cycles[starts[3]] - result_cycles[starts[2]]));
    end
    else begin
      note("no pass bursts seen, measuring over the whole stream");
      from = result_cycles.size() / 4;
      to = result_cycles.size() - 1;
    end
    if (to <= from) begin
      fail("too few results to measure throughput");
      return;
    end
    rate = 1000.0 * (to - from) / (result_cycles[to] - result_cycles[from]);
    $display("FIGURE headers_per_kcycle %0.1f", rate);
    $display("FIGURE sustained_from_ns %0.1f", result_times[from]);
    $display("FIGURE sustained_to_ns %0.1f", result_times[to]);
    if (rate < 375.0)
      note($sformatf("throughput %0.1f is below the 375 of the specification", rate));
    traffic_off();
  endtask

  // MBIST

  // One capture of MBIST_STATUS from Select-DR-Scan back to Select-DR-Scan,
  // shifting out busy and done only, in six tck cycles
  task automatic tap_status_poll(output bit busy, output bit done, output realtime capture);
    bit unused;
    u_tap.step(1'b0, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, busy);
    capture = u_tap.capture_time;
    u_tap.step(1'b1, 1'b0, done);
    u_tap.step(1'b1, 1'b0, unused);
    u_tap.step(1'b1, 1'b0, unused);
  endtask

  // Polls MBIST_STATUS as fast as the TAP allows and judges every capture
  // against the clk edge on which the core set done. That edge is two clk
  // edges before hdr_ready is first seen high again.
  task automatic mbist_tap(output int cycles);
    bit [3:0]  captured;
    bit [63:0] out;
    realtime   start;
    realtime   busy_seen;
    realtime   done_seen;
    realtime   change;
    realtime   capture_times[$];
    bit [1:0]  capture_values[$];
    bit        busy;
    bit        done;
    bit        unused;
    realtime   capture;
    bit [31:0] status;

    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(1, 1, out);
    start = u_tap.update_time;
    model.mbist_started(start);
    if (out[0] != 0)
      fail("MBIST_START captured 1");
    ready_log.delete();
    ready_logging = 1;
    send(random_header());

    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.step(1'b1, 1'b0, unused);
    busy_seen = start;
    done_seen = 0;
    while ($realtime < start + MBIST_ONE_RUN * clk_period) begin
      tap_status_poll(busy, done, capture);
      capture_times.push_back(capture);
      capture_values.push_back({done, busy});
      if (done && !busy && done_seen == 0)
        done_seen = capture;
      if (done_seen > 0 && capture > done_seen + 4 * (2 * tck_half))
        break;
      if (!busy && !done)
        fail("MBIST_STATUS shows neither busy nor done after a start");
      if (busy)
        busy_seen = capture;
    end
    if (done_seen == 0) begin
      fail("MBIST through the TAP not done");
      finish_run();
    end
    u_tap.step(1'b0, 1'b0, unused);
    u_tap.step(1'b1, 1'b0, unused);
    u_tap.step(1'b1, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    u_tap.shift_dr(12, 0, out);
    cycles = clk_cycles(start, done_seen);
    check_march_length(cycles);

    change = 0;
    foreach (ready_log[i])
      if (change == 0 && ready_log[i] > start + MBIST_SHORTEST * clk_period)
        change = ready_log[i] - 2 * clk_period;
    if (change == 0)
      fail("hdr_ready not seen high again after MBIST through the TAP");
    else
      foreach (capture_times[i])
        if (!mle_model::tap_status_ok(change, capture_times[i], 2 * tck_half, capture_values[i][0],
                                      capture_values[i][1])) begin
          fail($sformatf("MBIST_STATUS captured busy %b done %b at %t, %0.1f ns after the core set done",
                         capture_values[i][0], capture_values[i][1], capture_times[i],
                         capture_times[i] - change));
          break;
        end
    if (out[2] || out[11:3] != 0)
      fail($sformatf("MBIST_STATUS %h reports a failure", out[11:0]));
    check_closed_intake(start, 1, busy_seen);
    ready_logging = 0;

    reg_read(REG_STATUS, status);
    if (status[3:2] != 2'b10)
      fail($sformatf("STATUS %h after MBIST through the TAP", status));
    check_mbist_outcome(status);
    if (!model.mbist_done(start))
      fail(model.message);
    drain();
    check_empty();
  endtask

  task automatic mbist_ahb(output int cycles);
    realtime   start;
    realtime   done_time;
    realtime   busy_seen;
    bit [31:0] status;
    reg_write(REG_MBIST_CONTROL, 1);
    start = u_ahb.ops[0].end_time;
    model.mbist_started(start);
    ready_log.delete();
    ready_logging = 1;
    send(random_header());
    wait_mbist_ahb(done_time, busy_seen, status);
    cycles = clk_cycles(start, done_time);
    check_march_length(cycles);
    check_closed_intake(start, 0, busy_seen);
    ready_logging = 0;
    check_mbist_outcome(status);
    if (!model.mbist_done(start))
      fail(model.message);
    drain();
    check_empty();
  endtask

  // Polls STATUS back to back. Returns the end of the poll that saw done and
  // of the last one that saw busy.
  task automatic wait_mbist_ahb(output realtime done_time, output realtime busy_seen,
                                output bit [31:0] status);
    busy_seen = 0;
    for (int polls = 0; polls < 4000; polls++) begin
      ahb_lock();
      u_ahb.clear();
      repeat (8)
        u_ahb.push(1'b0, REG_STATUS);
      u_ahb.run();
      ahb_unlock();
      foreach (u_ahb.ops[i]) begin
        status = u_ahb.ops[i].rdata;
        if (u_ahb.ops[i].error)
          fail("STATUS read got ERROR");
        if (status[2]) begin
          busy_seen = u_ahb.ops[i].end_time;
          if (model.mbist_running)
            model.mbist_busy_time = busy_seen;
        end
        if (status[3] && !status[2]) begin
          done_time = u_ahb.ops[i].end_time;
          return;
        end
      end
    end
    fail("MBIST not done");
    finish_run();
    done_time = $realtime;
  endtask

  // hdr_ready must be low from 32 clk cycles after the start reaches the core
  // until MBIST ends. The start takes 6 clk and 2 hclk or 2 tck cycles to
  // reach the core. STATUS shows the end up to 24 ns late, and the TAP's
  // capture is allowed 3 tck cycles.
  task automatic check_closed_intake(realtime start, bit from_tap, realtime busy_seen);
    realtime closed;
    realtime busy_until;
    closed = start + 38 * clk_period + (from_tap ? 4 * tck_half : 4 * hclk_half);
    busy_until = from_tap ? busy_seen - 6 * tck_half : busy_seen - 24.0;
    foreach (ready_log[i])
      if (ready_log[i] > closed && ready_log[i] <= busy_until) begin
        fail($sformatf("hdr_ready high at %t while MBIST was busy", ready_log[i]));
        break;
      end
  endtask

  task automatic check_march_length(int cycles);
    if (cycles < MBIST_SHORTEST)
      fail($sformatf("MBIST done %0d cycles after the start, too soon for a whole March C- run", cycles));
  endtask

  task automatic check_mbist_outcome(bit [31:0] status);
    bit [31:0] result;
    if (status[4])
      fail($sformatf("MBIST fail set, STATUS %h", status));
    reg_read(REG_MBIST_RESULT, result);
    if (result != 0)
      fail($sformatf("MBIST_RESULT %h, expected no failing macro", result));
  endtask

  // Fabric reset of `length` hclk cycles with IDLE on the bus, released
  // 100 ps after an hclk edge. Two reads follow at once, their address
  // phases sampled at the first and the second edge after the release.
  task automatic reads_behind_fabric_reset(int length, bit [11:0] first_addr, bit [11:0] second_addr,
                                           output bit [31:0] first_data, output bit [31:0] second_data);
    realtime released;
    ahb_lock();
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b0;
    wait_hclk(length);
    #(0.1);
    hresetn = 1'b1;
    released = $realtime;
    u_ahb.clear();
    u_ahb.push(1'b0, first_addr);
    u_ahb.push(1'b0, second_addr);
    u_ahb.run_prompt();
    if (u_ahb.ops[0].end_time > released + 4 * hclk_half)
      fail("first read behind the hresetn release missed the first hclk edge");
    foreach (u_ahb.ops[i])
      if (u_ahb.ops[i].error)
        fail($sformatf("read of %h at hclk edge %0d after the hresetn release got ERROR", u_ahb.ops[i].addr, i + 1));
    first_data = u_ahb.ops[0].rdata;
    second_data = u_ahb.ops[1].rdata;
    ahb_unlock();
    first_ahb_access();
    staged_cleared();
    staged[REG_MATCH_LO] = 32'h5A5A_0F0F;
  endtask

  function automatic string edge_name(int edge_number);
    return (edge_number == 1) ? "first" : "second";
  endfunction

  // MBIST done and its result survive a fabric reset, also in the first two
  // hclk cycles after the release
  task automatic mbist_done_through_fabric_reset();
    bit [31:0] status;
    bit [31:0] result;
    bit [31:0] data[2];

    reg_read(REG_STATUS, status);
    reg_read(REG_MBIST_RESULT, result);
    if (status != 32'h08)
      fail($sformatf("STATUS %h after MBIST, expected 00000008", status));
    for (int length = 2; length <= 3; length++) begin
      bit status_first = length == 2;
      reads_behind_fabric_reset(length, status_first ? REG_STATUS : REG_MBIST_RESULT,
                                status_first ? REG_MBIST_RESULT : REG_STATUS, data[0], data[1]);
      for (int i = 0; i < 2; i++)
        if ((i == 0) == status_first) begin
          if (data[i] != status)
            fail($sformatf("STATUS reads %h at the %s hclk edge after the hresetn release, %h before the reset",
                           data[i], edge_name(i + 1), status));
        end
        else if (data[i] != result) begin
          fail($sformatf("MBIST_RESULT reads %h at the %s hclk edge after the hresetn release, %h before the reset",
                         data[i], edge_name(i + 1), result));
        end
      expect_reg(REG_STATUS, status);
      expect_reg(REG_MBIST_RESULT, result);
    end
  endtask

  // A run in progress reads busy right behind a fabric reset
  task automatic mbist_busy_through_fabric_reset();
    bit [31:0] data[2];
    reads_behind_fabric_reset(2, REG_STATUS, REG_STATUS, data[0], data[1]);
    for (int i = 0; i < 2; i++)
      if (data[i][4:2] != 3'b001)
        fail($sformatf("STATUS reads %h at the %s hclk edge after the hresetn release, with MBIST running",
                       data[i], edge_name(i + 1)));
  endtask

  task automatic tap_instructions();
    bit [3:0]  captured;
    bit [63:0] out;
    bit [3:0]  unlisted[6] = '{4'b0000, 4'b0010, 4'b0011, 4'b0110, 4'b1000, 4'b1110};

    u_tap.shift_ir(IR_IDCODE, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
    u_tap.shift_dr(32, 0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h", out[31:0]));

    u_tap.shift_ir(IR_BYPASS, captured);
    u_tap.shift_dr(9, 9'h0D5, out);
    if (out[8:0] != {8'hD5, 1'b0})
      fail($sformatf("BYPASS shifted out %h", out[8:0]));
    foreach (unlisted[i]) begin
      bit [8:0] pattern = $urandom;
      u_tap.shift_ir(unlisted[i], captured);
      u_tap.shift_dr(9, pattern, out);
      if (out[8:0] != {pattern[7:0], 1'b0})
        fail($sformatf("code %b does not act as BYPASS (%h for %h)", unlisted[i], out[8:0], pattern));
    end

    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.shift_dr(12, 0, out);
    if (out[11:0] != 0)
      fail($sformatf("MBIST_STATUS %h before any run", out[11:0]));
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(1, 0, out);
    if (out[0] != 0)
      fail("MBIST_START captured 1");
    u_tap.go_idle();
    u_tap.shift_dr(32, 0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after Test-Logic-Reset reads %h", out[31:0]));

    // Scans that stop in Pause-IR and Pause-DR
    u_tap.paused_scan(1'b1, 4, 0, {60'd0, IR_BYPASS}, out);
    u_tap.paused_scan(1'b1, 4, 2, {60'd0, IR_BYPASS}, out);
    if (out[3:0] != 4'b0001)
      fail($sformatf("instruction register captured %b in a paused scan", out[3:0]));
    u_tap.paused_scan(1'b0, 9, 4, 9'h0B3, out);
    if (out[8:0] != {8'hB3, 1'b0})
      fail($sformatf("BYPASS shifted out %h across a pause", out[8:0]));
    u_tap.paused_scan(1'b1, 4, 3, {60'd0, IR_IDCODE}, out);
    u_tap.paused_scan(1'b0, 32, 0, 0, out);
    u_tap.paused_scan(1'b0, 32, 13, 0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h across a pause", out[31:0]));
  endtask

  // Starts from both ports land within a few ns of each other
  task automatic mbist_both();
    bit [3:0]  captured;
    bit [63:0] out;
    realtime   ahb_start;
    realtime   start;
    realtime   done_time;
    realtime   busy_seen;
    bit [31:0] status;
    int        cycles;

    u_tap.shift_ir(IR_MBIST_START, captured);
    side_running++;
    fork
      begin
        u_tap.shift_dr(1, 1, out);
        side_running--;
      end
    join_none
    wait (u_tap.state == u_tap.UPDATE_DR);
    reg_write(REG_MBIST_CONTROL, 1);
    ahb_start = u_ahb.ops[0].end_time;
    wait_sides();
    start = (ahb_start < u_tap.update_time) ? ahb_start : u_tap.update_time;
    note($sformatf("starts %0.1f ns apart", u_tap.update_time - ahb_start));
    wait_mbist_ahb(done_time, busy_seen, status);
    cycles = clk_cycles(start, done_time);
    check_march_length(cycles);
    if (cycles > MBIST_ONE_RUN)
      fail($sformatf("two starts at once took %0d cycles, more than one run", cycles));
    check_mbist_outcome(status);
    if (!model.mbist_done(start))
      fail(model.message);

    // A second run would clear done
    repeat (10) begin
      wait_clk(400);
      reg_read(REG_STATUS, status);
      if (status[3:2] != 2'b10)
        fail($sformatf("STATUS %h after one run from both ports", status));
    end
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.shift_dr(12, 0, out);
    if (out[1:0] != 2'b10)
      fail($sformatf("MBIST_STATUS %h after one run from both ports", out[11:0]));
    check_empty();
  endtask

  // MBIST started while headers are in flight and results held back
  task automatic mbist_in_traffic();
    int        code;
    bit [7:0]  handle;
    realtime   start;
    realtime   done_time;
    realtime   busy_seen;
    bit [31:0] status;
    bit [31:0] counts;
    bit [31:0] free;

    fill(40, 1);
    traffic(SOURCE_RANDOM, 20, 30);
    wait_clk(1500);
    res_hold = 1;
    wait_clk(300);
    if (model.outstanding() == 0)
      fail("no header outstanding at the MBIST start");
    ready_log.delete();
    ready_logging = 1;
    reg_write(REG_MBIST_CONTROL, 1);
    start = u_ahb.ops[0].end_time;
    model.mbist_started(start);

    // Commands are refused while MBIST waits for the results
    append(random_entry(), code, handle, 1);
    if (code != CODE_ABORTED)
      fail($sformatf("APPEND answered %0d while MBIST was pending", code));
    read_counts(counts, free, 1);
    reg_read(REG_COMMAND_STATUS, status);
    if (status[3:2] != CODE_ABORTED)
      fail($sformatf("READ_COUNTS answered %0d while MBIST was pending", status[3:2]));

    // MBIST cannot finish while results wait at res_
    wait_clk(3000);
    reg_read(REG_STATUS, status);
    if (status[3:2] != 2'b01)
      fail($sformatf("STATUS %h with results still held, expected MBIST busy", status));
    busy_seen = u_ahb.ops[0].end_time;
    model.mbist_busy_time = busy_seen;
    check_closed_intake(start, 0, busy_seen);
    res_hold = 0;
    res_stall_pct = 0;

    append(random_entry(), code, handle, 1);
    if (code != CODE_ABORTED)
      fail($sformatf("APPEND answered %0d while MBIST was running", code));
    wait_mbist_ahb(done_time, busy_seen, status);
    check_march_length(clk_cycles(start, done_time));
    check_closed_intake(start, 0, busy_seen);
    ready_logging = 0;
    check_mbist_outcome(status);
    if (!model.mbist_done(start))
      fail(model.message);
    check_counts();

    // The engine takes entries again
    fill(20, 1);
    wait_clk(3000);
    traffic_off();
    check_counts();
  endtask

  // A core reset stops a run halfway. Done stays clear on both ports, the
  // buffer words written by later appends reach the results whole, and the
  // next run passes.
  task automatic mbist_cut_by_reset();
    bit [31:0] status;
    bit [3:0]  captured;
    bit [63:0] out;
    bit [7:0]  handle;
    int        cycles;

    reg_write(REG_MBIST_CONTROL, 1);
    wait_clk(1200 + $urandom_range(400));
    reg_read(REG_STATUS, status);
    if (status[4:2] != 3'b001)
      fail($sformatf("STATUS %h halfway through MBIST", status));
    mbist_busy_through_fabric_reset();
    core_reset_pulse(40.0);
    reg_read(REG_STATUS, status);
    if (status[4:2] != 0)
      fail($sformatf("STATUS %h after a core reset stopped MBIST", status));
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.shift_dr(12, 0, out);
    if (out[11:0] != 0)
      fail($sformatf("MBIST_STATUS %h after a core reset stopped MBIST", out[11:0]));
    check_empty();

    for (int i = 0; i < 24; i++) begin
      entry_t e = persistent_entry(tagged_bits(16'hB150, i), i % 2);
      e.buffer = {$urandom, $urandom};
      append_ok(e, handle);
    end
    repeat (2)
      for (int l = 0; l < 2; l++)
        foreach (model.lists[l][i])
          send_for(model.lists[l][i]);
    drain();
    mbist_ahb(cycles);
  endtask

  // HDR_READY EDGES

  bit      ready_high = 1'b0;
  realtime ready_fell = 0;               // clk edge that first saw hdr_ready low
  realtime ready_rose = 0;               // clk edge that first saw hdr_ready high again

  always @(posedge clk)
    if (rst_n && (hdr_ready === 1'b1) != ready_high) begin
      ready_high = hdr_ready === 1'b1;
      if (ready_high)
        ready_rose = $realtime;
      else
        ready_fell = $realtime;
    end

  // A first start reaches the core in the last clk cycles of a run, which
  // ignores it, and a fabric reset cuts its handshake. A second start is
  // written in the first hclk cycle after the release. clk is slowed to
  // three hclk periods, the slowest allowed, because only then does the core
  // still acknowledge the first start when the second one is sent. Where the
  // run ended before the second write, STATUS must not read done without
  // busy behind that write. With the reset 6 to 9 edges after the first write
  // (+mbist_restart_edge) the second start is still lost, because the core
  // takes the first start after its req has fallen and acknowledges it late.
  int restart_reset_edge = 13;           // hclk edges from the first write to the hresetn fall

  task automatic mbist_start_behind_fabric_reset();
    realtime   saved_period;
    realtime   run_length;
    realtime   target;
    realtime   released;
    realtime   second_write;
    realtime   start;
    realtime   done_time;
    realtime   busy_seen;
    bit [31:0] status;
    int        reached;

    void'($value$plusargs("mbist_restart_edge=%d", restart_reset_edge));

    // Slow clk
    saved_period = clk_period;
    @(posedge clk);
    clk_period = 6 * hclk_half;
    wait_clk(8);

    // Run length on an idle engine, from hdr_ready low to high again
    @(posedge clk);
    reg_write(REG_MBIST_CONTROL, 1);
    start = u_ahb.ops[0].end_time;
    model.mbist_started(start);
    wait_mbist_ahb(done_time, busy_seen, status);
    wait_clk(4);
    run_length = ready_rose - ready_fell;

    reached = 0;
    for (int lead = restart_reset_edge + 4; lead <= restart_reset_edge + 8; lead++) begin
      bit ended_before;

      if (ready_high) begin
        @(posedge clk);
        reg_write(REG_MBIST_CONTROL, 1);
        while (ready_high)
          @(posedge clk);
      end

      // Start that the run ignores
      target = ready_fell + run_length - lead * 2 * hclk_half;
      while ($realtime + 6 * hclk_half < target)
        @(posedge hclk);
      #(0.1);
      ready_log.delete();
      ready_logging = 1;
      ahb_lock();
      u_ahb.clear();
      u_ahb.push(1'b1, REG_MBIST_CONTROL, 1);
      u_ahb.run();
      if (u_ahb.ops[0].error)
        fail("MBIST_CONTROL write near the end of a run got ERROR");

      // Fabric reset and the second start
      wait_hclk(restart_reset_edge);
      #(0.1);
      hresetn = 1'b0;
      wait_hclk(2);
      #(0.1);
      hresetn = 1'b1;
      released = $realtime;
      u_ahb.clear();
      u_ahb.push(1'b1, REG_MBIST_CONTROL, 1);
      repeat (40)
        u_ahb.push(1'b0, REG_STATUS);
      u_ahb.run_prompt();
      ahb_unlock();
      ready_logging = 0;
      second_write = u_ahb.ops[0].end_time;
      if (second_write > released + 4 * hclk_half)
        fail("MBIST_CONTROL write behind the hresetn release missed the first hclk edge");
      if (u_ahb.ops[0].error)
        fail("MBIST_CONTROL write in the first hclk cycle after the hresetn release got ERROR");

      // The core sets done two clk edges before hdr_ready is seen high
      ended_before = ready_log.size() > 0 && ready_log[0] - 2 * clk_period < second_write;
      if (ended_before && ready_fell > second_write)
        reached++;
      for (int i = 1; i < u_ahb.ops.size(); i++) begin
        status = u_ahb.ops[i].rdata;
        if (u_ahb.ops[i].error) begin
          fail("STATUS read got ERROR");
          break;
        end
        if (ended_before && status[3] && !status[2]) begin
          fail($sformatf("STATUS reads %h %0d hclk cycles after an MBIST start written behind a fabric reset, %s",
                         status, i, "with the run before it over"));
          break;
        end
      end
      first_ahb_access();
      staged_cleared();
      staged[REG_MATCH_LO] = 32'h5A5A_0F0F;
    end
    note($sformatf("MBIST start behind a fabric reset: the run ended between the two starts %0d times in 5", reached));
    if (reached == 0)
      fail("case not reached: MBIST run ended between a start it ignored and a start behind a fabric reset");

    // Functional clk again
    wait_mbist_ahb(done_time, busy_seen, status);
    check_mbist_outcome(status);
    wait_clk(4);
    @(posedge clk);
    clk_period = saved_period;
    wait_clk(8);
    if (!model.mbist_done(start))
      fail(model.message);
    check_empty();
  endtask

  task automatic test_mbist();
    int cycles_tap;
    int cycles_ahb;
    tap_instructions();
    mbist_tap(cycles_tap);
    mbist_ahb(cycles_ahb);
    mbist_done_through_fabric_reset();
    note($sformatf("MBIST took %0d core cycles through the TAP and %0d through the register port",
                   cycles_tap, cycles_ahb));
    $display("FIGURE mbist_cycles_tap %0d", cycles_tap);
    $display("FIGURE mbist_cycles_ahb %0d", cycles_ahb);
    $display("FIGURE mbist_cycles %0d", (cycles_tap > cycles_ahb) ? cycles_tap : cycles_ahb);
    mbist_both();
    mbist_in_traffic();
    mbist_cut_by_reset();
    mbist_start_behind_fabric_reset();
  endtask

  // RESETS

  // Places a fabric reset k hclk cycles after a command write. The outcome
  // of an APPEND is then read from the counts and, where the entry is
  // present, from a header that must find it whole. The cut command may
  // still finish in the core, but the register port must not take it up
  // again: COMMAND_STATUS, COUNTS and FREE stay 0 until the next command.
  task automatic fabric_reset_during(int command, int k);
    entry_t    e;
    bit        refused;
    realtime   write_time;
    bit [31:0] counts;
    bit [31:0] free;
    int        list;
    int        count_before;

    e = use_once_entry(tagged_bits(16'hFAB0, k), $urandom_range(1));
    e.tag = 24'hFAB000 + k;
    list = e.overflow;
    count_before = model.count(list);
    if (command == COMMAND_APPEND) begin
      append_id++;
      e.id = append_id;
      model.issue_append(e, $realtime);
    end
    start_command(command, e, command == COMMAND_APPEND, refused, write_time);
    if (refused)
      fail("command write got ERROR");
    counts_known = counts_known && command == COMMAND_APPEND;
    wait_hclk(k);
    #(hclk_half * 0.6);
    hresetn = 1'b0;
    #(4 * hclk_half);
    hresetn = 1'b1;
    first_ahb_access();
    staged_cleared();
    staged[REG_MATCH_LO] = 32'h5A5A_0F0F;

    command_gap();
    expect_reg(REG_COMMAND_STATUS, 0);
    expect_reg(REG_STATUS, 0, 32'h2);
    counts_unchanged();
    drain();
    read_counts(counts, free);
    if (command == COMMAND_APPEND) begin
      bit present = (list == 0 ? counts[8:0] : counts[24:16]) > count_before;
      if (!model.settle_unknown(e.id, present, $realtime))
        fail(model.message);
      if (present) begin
        send_for(e);
        drain();
      end
    end
  endtask

  // Places a core reset k hclk cycles after a command write. The command
  // ends OK or ABORTED, and the lists are empty afterwards. A READ_COUNTS
  // ended ABORTED leaves COUNTS and FREE as they were before its write.
  int cut_counts[3] = '{0, 0, 0};        // READ_COUNTS cut by a core reset: OK, ABORTED loaded, ABORTED unloaded

  task automatic core_reset_during(int command, int k);
    entry_t        e;
    bit            refused;
    realtime       write_time;
    bit [31:0]     status;
    bit [31:0]     counts;
    bit [31:0]     free;
    bit [31:0]     counts_before;
    bit [31:0]     held_counts;
    bit [31:0]     held_free;
    bit            held_known;
    realtime       done_time;

    counts_before = {7'd0, 9'(model.count_upto(1, append_id)), 7'd0, 9'(model.count_upto(0, append_id))};
    held_counts = counts_held;
    held_free = free_held;
    held_known = counts_known;
    e = use_once_entry(tagged_bits(16'hC0E0, k), $urandom_range(1));
    if (command == COMMAND_APPEND) begin
      append_id++;
      e.id = append_id;
      model.issue_append(e, $realtime);
    end
    start_command(command, e, command == COMMAND_APPEND, refused, write_time);
    if (refused)
      fail("command write got ERROR");
    counts_known = counts_known && command == COMMAND_APPEND;
    wait_hclk(k);
    #(hclk_half * 0.6);
    rst_n = 1'b0;
    side_running++;
    fork
      begin
        #(40.0);
        rst_n = 1'b1;
        side_running--;
      end
    join_none
    wait_command(status, done_time);
    wait_sides();
    if (!(status[3:2] inside {CODE_OK, CODE_ABORTED}))
      fail($sformatf("command cut by a core reset answered %0d", status[3:2]));
    if (command == COMMAND_READ_COUNTS) begin
      reg_read(REG_COUNTS, counts);
      reg_read(REG_FREE, free);
      if (status[3:2] == CODE_OK) begin
        cut_counts[0]++;
        if (counts != counts_before)
          fail($sformatf("READ_COUNTS cut by a core reset reads %h, before the reset %h", counts, counts_before));
      end
      else if (held_known) begin
        cut_counts[(counts == held_counts && free == held_free) ? 2 : 1]++;
        if (!model.aborted_counts("a core reset", held_counts, held_free, counts, free))
          fail(model.message);
      end
      counts_held = counts;
      free_held = free;
      counts_known = 1;
    end
    wait_status_out_of_reset();
    drain();
    check_empty();
  endtask

  task automatic tap_reset_mid_scan();
    bit [3:0] captured;
    bit       unused;
    u_tap.shift_ir(IR_BYPASS, captured);
    u_tap.step(1'b1, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    repeat (5)
      u_tap.step(1'b0, 1'b1, unused);
    #(tck_half * 0.5);
    u_tap.tms = 1'b1;
    trst_n = 1'b0;
    #(2 * tck_half);
    trst_n = 1'b1;
    first_tap_access();
  endtask

  task automatic all_resets_at_once();
    @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    u_tap.tms = 1'b1;
    side_running += 2;
    fork
      begin
        #(40.0);
        rst_n = 1'b1;
        side_running--;
      end
      begin
        #(2 * tck_half);
        trst_n = 1'b1;
        first_tap_access();
        side_running--;
      end
    join_none
    #(4 * hclk_half);
    hresetn = 1'b1;
    first_ahb_access();
    staged_cleared();
    staged[REG_MATCH_LO] = 32'h5A5A_0F0F;
    wait_sides();
    wait_status_out_of_reset();
  endtask

  // A fabric reset while an APPEND waits in the core for a pass that is held
  // at its last row, because nobody takes the results. The next command is
  // written after the 100 hclk cycles that software leaves, while the first
  // is still in the core, and must wait for it. The first entry is then in
  // its list whole or not at all.
  task automatic fabric_reset_while_queued();
    entry_t    first;
    entry_t    second;
    bit        refused;
    realtime   write_time;
    bit [31:0] counts;
    bit [31:0] free;
    bit [7:0]  handle;
    bit        present;
    int        count_before;

    for (int i = 0; i < 24; i++)
      append_ok(persistent_entry(tagged_bits(16'hFAC0, i), 0), handle);
    settle();
    res_hold = 1;
    repeat (64)
      send(random_header());
    wait (hdr_queue.size() == 0 && !hdr_valid);
    wait_clk(400);

    first = use_once_entry(tagged_bits(16'hFAC1, 0), 0);
    count_before = model.count(0);
    append_id++;
    first.id = append_id;
    model.issue_append(first, $realtime);
    start_command(COMMAND_APPEND, first, 1'b1, refused, write_time);
    if (refused)
      fail("APPEND command write got ERROR");
    wait_hclk(30);
    #(hclk_half * 0.6);
    hresetn = 1'b0;
    #(4 * hclk_half);
    hresetn = 1'b1;
    first_ahb_access();
    staged_cleared();
    staged[REG_MATCH_LO] = 32'h5A5A_0F0F;

    side_running++;
    fork
      begin
        wait_hclk(200);
        res_hold = 0;
        side_running--;
      end
    join_none
    second = use_once_entry(tagged_bits(16'hFAC1, 1), 1);
    append_ok(second, handle);
    note($sformatf("APPEND behind the cut one took %0d hclk cycles", last_command_hclk));
    wait_sides();
    drain();

    read_counts(counts, free);
    present = counts[8:0] > count_before;
    if (!model.settle_unknown(first.id, present, $realtime))
      fail(model.message);
    send_for(second);
    if (present)
      send_for(first);
    drain();
    core_reset_pulse(40.0);
  endtask

  // In test mode a core reset ends at the first hclk edge after rst_n
  // rises, so a STATUS read started right behind the release no longer
  // sees the core in reset
  task automatic test_mode_release();
    bit [31:0] status;
    traffic_off();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    #(40.0);
    rst_n = 1'b1;
    reg_read(REG_STATUS, status);
    if (status[0])
      fail($sformatf("STATUS %h right after the rst_n release with test_mode at 1", status));
    drain();
  endtask

  // With test_mode at 1 the reset synchronizers are bypassed, and the engine
  // must work as it does in func. test_mode only moves while every reset is
  // asserted.
  task automatic capture_mode();
    int cycles;
    traffic_off();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    u_tap.tms = 1'b1;
    #(40.0);
    test_mode = 1'b1;
    #(20.0);
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    trst_n = 1'b1;
    hresetn = 1'b1;
    first_ahb_access();
    staged_cleared();
    staged[REG_MATCH_LO] = 32'h5A5A_0F0F;
    first_tap_access();
    wait_status_out_of_reset();
    check_empty();

    fill(24, 1);
    traffic(SOURCE_RANDOM, 20, 20);
    wait_clk(1500);
    traffic_off();
    check_counts();
    core_reset_pulse(40.0);
    check_empty();
    test_mode_release();
    check_empty();
    fill(8, 1);
    mbist_ahb(cycles);

    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #(40.0);
    test_mode = 1'b0;
    #(20.0);
    rst_n = 1'b1;
    trst_n = 1'b1;
    hresetn = 1'b1;
    first_ahb_access();
    staged_cleared();
    staged[REG_MATCH_LO] = 32'h5A5A_0F0F;
    first_tap_access();
    wait_status_out_of_reset();
    check_empty();
  endtask

  task automatic test_resets();
    bit [7:0]  handle;
    bit [63:0] out;
    bit [3:0]  captured;
    bit [31:0] data;
    int        span;

    // Core reset alone in mid-traffic, at its minimum length
    fill(24, 1);
    traffic(SOURCE_RANDOM, 30, 20);
    wait_clk(800);
    core_reset_pulse(40.0);
    check_empty();
    fill(24, 1);
    wait_clk(800);

    // A long core reset leaves the TAP and the register port usable
    @(posedge clk);
    #(clk_period * 0.2);
    rst_n = 1'b0;
    u_tap.shift_ir(IR_IDCODE, captured);
    u_tap.shift_dr(32, 0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h during a core reset", out[31:0]));
    reg_write(REG_SOURCE, 32'hC0FF_EE00);
    expect_reg(REG_SOURCE, 32'hC0FF_EE00);
    expect_reg(REG_STATUS, 32'h1, 32'h1);
    rst_n = 1'b1;
    wait_status_out_of_reset();
    check_empty();

    // Fabric reset alone in mid-traffic, with an APPEND in flight
    fill(24, 1);
    traffic(SOURCE_RANDOM, 30, 20);
    wait_clk(500);
    fabric_reset_during(COMMAND_APPEND, 3);
    wait_clk(500);

    // TAP reset alone in mid-traffic, in the middle of a scan
    tap_reset_mid_scan();
    wait_clk(500);

    // All three together at their minimum lengths
    all_resets_at_once();
    check_empty();
    fill(16, 1);
    wait_clk(500);
    traffic_off();

    // Reset edge in each hclk cycle of a command handshake
    append_ok(persistent_entry(random64(), 0), handle);
    span = last_command_hclk + 3;
    note($sformatf("sweeping resets over %0d hclk cycles", span));
    for (int k = 0; k < span; k++)
      fabric_reset_during(COMMAND_APPEND, k);
    for (int k = 0; k < span; k++)
      fabric_reset_during(COMMAND_READ_COUNTS, k);
    for (int k = 0; k < span; k++) begin
      fill(2, 0);
      core_reset_during(COMMAND_APPEND, k);
    end
    for (int k = 0; k < span; k++) begin
      fill(2, 0);
      core_reset_during(COMMAND_READ_COUNTS, k);
    end
    note($sformatf("READ_COUNTS cut by a core reset: %0d OK, %0d ABORTED with the counts loaded, %0d ABORTED without",
                   cut_counts[0], cut_counts[1], cut_counts[2]));

    fabric_reset_while_queued();
    capture_mode();
  endtask

  // REVIEW CASES

  // Writes COMMAND and reads COMMAND_STATUS in each of the next 16 hclk
  // cycles. Returns the status that first shows done and the hclk cycles
  // from the end of the COMMAND write to the end of that read, or -1.
  task automatic timed_command(int command, output bit [31:0] status, output int cycles,
                               output realtime done_time);
    command_gap();
    ahb_lock();
    u_ahb.clear();
    u_ahb.push(1'b1, REG_COMMAND, command);
    repeat (16)
      u_ahb.push(1'b0, REG_COMMAND_STATUS);
    u_ahb.run();
    if (u_ahb.ops[0].error)
      fail("COMMAND write got ERROR");
    cycles = -1;
    status = 0;
    done_time = 0;
    for (int i = 1; i <= 16; i++)
      if (cycles < 0 && u_ahb.ops[i].rdata[1]) begin
        status = u_ahb.ops[i].rdata;
        done_time = u_ahb.ops[i].end_time;
        cycles = $rtoi((done_time - u_ahb.ops[0].end_time) / (2 * hclk_half) + 0.5);
      end
    ahb_unlock();
    if (cycles < 0)
      wait_command(status, done_time);
  endtask

  // With no header about, the core answers a command at once, which then
  // takes at most 15 hclk cycles
  task automatic command_timing();
    bit [31:0]     status;
    bit [31:0]     counts;
    bit [31:0]     free;
    int            cycles;
    int            longest[2] = '{0, 0};
    realtime       done_time;
    counts_check_t bounds;

    for (int i = 0; i < 16; i++) begin
      entry_t e = persistent_entry(tagged_bits(16'hC7A0, i), i % 2);
      stage(e);
      wait_hclk($urandom_range(3));
      #($urandom_range(99) * 0.025);
      if (i % 4 == 3) begin
        bounds = model.counts_bounds($realtime);
        timed_command(COMMAND_READ_COUNTS, status, cycles, done_time);
        reg_read(REG_COUNTS, counts);
        reg_read(REG_FREE, free);
        counts_held = counts;
        free_held = free;
        counts_known = 1;
        if (status[3:2] != CODE_OK)
          fail($sformatf("READ_COUNTS answered %0d on an idle engine", status[3:2]));
        if (!model.counts_seen(bounds, counts, free))
          fail(model.message);
      end
      else begin
        append_id++;
        e.id = append_id;
        model.issue_append(e, $realtime);
        timed_command(COMMAND_APPEND, status, cycles, done_time);
        code_count[status[3:2]]++;
        if (status[3:2] != CODE_OK)
          fail($sformatf("APPEND answered %0d on an idle engine", status[3:2]));
        if (!model.append_done(e.id, status[3:2], status[15:8], done_time))
          fail(model.message);
      end
      if (cycles < 0 || cycles > 15)
        fail($sformatf("%s answered at once took more than 15 hclk cycles",
                       (i % 4 == 3) ? "READ_COUNTS" : "APPEND"));
      else if (cycles > longest[i % 4 == 3])
        longest[i % 4 == 3] = cycles;
    end
    note($sformatf("commands answered at once: APPEND done after %0d, READ_COUNTS after %0d hclk cycles at most",
                   longest[0], longest[1]));
    foreach (model.lists[0][i])
      send_for(model.lists[0][i]);
    drain();
    core_reset_pulse(40.0);
  endtask

  task automatic test_review();
    entry_t   chain[$];
    entry_t   old[$];
    bit [7:0] handle;

    command_timing();

    // R1: headers on an empty list, then on a list that empties mid-run
    repeat (24)
      send(random_header());
    drain();
    for (int i = 0; i < 16; i++) begin
      entry_t e = use_once_entry(tagged_bits(16'hE1A0, i), i % 2);
      append_ok(e, handle);
      chain.push_back(e);
    end
    for (int i = 0; i < 4; i++) begin
      entry_t e = persistent_entry(tagged_bits(16'hE1B0, i), 0);
      e.local_managed = 1;
      e.offset = 0;
      e.length = 1000;
      e.min_free = 500;
      append_ok(e, handle);
      chain.push_back(e);
    end
    foreach (chain[i]) begin
      header_t h = header_for(chain[i], 0);
      h.length = 300;
      send(h);
      send(h);
      send(random_header());
    end
    foreach (chain[i])
      send_for(chain[i]);
    settle();
    check_empty();

    // R3: every append meets the unlink of the only live entry of its segment
    chain.delete();
    chain.push_back(use_once_entry(tagged_bits(16'hE3A0, 0), 0));
    append_ok(chain[0], handle);
    for (int i = 1; i <= 40; i++) begin
      chain.push_back(use_once_entry(tagged_bits(16'hE3A0, i), 0));
      side_running++;
      fork
        begin
          wait_clk((i * 7) % 41);
          send_for(chain[i - 1]);
          side_running--;
        end
      join_none
      append_ok(chain[i], handle);
      wait_sides();
    end
    send_for(chain[40]);
    settle();
    check_empty();

    // R2: back-to-back headers on a one-segment list with appends between
    for (int i = 0; i < 8; i++)
      append_ok(persistent_entry(tagged_bits(16'hE2A0, i), 0), handle);
    traffic(SOURCE_RANDOM, 0, 10);
    for (int i = 0; i < 24; i++) begin
      if (model.count(0) < 15)
        append_ok(use_once_entry(tagged_bits(16'hE2B0, i), 0), handle);
      wait_clk($urandom_range(80));
    end

    // R6: core reset in mid-traffic, placed where both streams are busy
    for (int i = 0; i < 3; i++) begin
      int waited = 0;
      while (!(hdr_valid && hdr_ready && res_valid) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      #(clk_period * (0.2 + 0.25 * i));
      rst_n = 1'b0;
      #(40.0);
      rst_n = 1'b1;
      wait_status_out_of_reset();
      for (int j = 0; j < 8; j++)
        append_ok(persistent_entry(random64(), j % 2), handle);
      wait_clk(300);
    end
    traffic_off();

    // R7: stale entries must not return after a core reset
    core_reset_pulse(40.0);
    old.delete();
    for (int i = 0; i < 6; i++) begin
      entry_t e = persistent_entry(tagged_bits(16'hE7A0, i), 0);
      append_ok(e, handle);
      old.push_back(e);
    end
    foreach (old[i])
      send_for(old[i]);
    drain();
    core_reset_pulse(40.0);
    for (int i = 0; i < 2; i++)
      append_ok(persistent_entry(tagged_bits(16'hE7B0, i), 0), handle);
    foreach (old[i])
      send_for(old[i]);
    repeat (4)
      foreach (model.lists[0][i])
        send_for(model.lists[0][i]);
    drain();
    check_counts();
    append_latency();
    order_across_lists();
  endtask

  // The core answers an APPEND on an idle engine after a fixed number of
  // cycles, so the register port sees it done 12 or 13 hclk cycles after the
  // write. A handle offered late by the pool shows as 14.
  localparam int APPEND_IDLE_HCLK = 13;

  task automatic append_latency();
    bit [31:0] status;
    int        cycles;
    int        longest = 0;
    realtime   done_time;

    for (int i = 0; i < 48; i++) begin
      entry_t e = persistent_entry(tagged_bits(16'hC7B0, i), i % 2);
      stage(e);
      wait_hclk($urandom_range(3));
      #($urandom_range(99) * 0.025);
      append_id++;
      e.id = append_id;
      model.issue_append(e, $realtime);
      timed_command(COMMAND_APPEND, status, cycles, done_time);
      code_count[status[3:2]]++;
      if (status[3:2] != CODE_OK)
        fail($sformatf("APPEND answered %0d on an idle engine", status[3:2]));
      if (!model.append_done(e.id, status[3:2], status[15:8], done_time))
        fail(model.message);
      if (cycles < 0 || cycles > APPEND_IDLE_HCLK)
        fail($sformatf("APPEND on an idle engine took more than %0d hclk cycles", APPEND_IDLE_HCLK));
      else if (cycles > longest)
        longest = cycles;
    end
    note($sformatf("APPEND on an idle engine done after %0d hclk cycles at most", longest));
  endtask

  // ORDER ACROSS THE LISTS

  // A use-once priority entry and its copy in the overflow list are
  // appended while a pass waits at its last row for room in the result
  // FIFO. A header that sees the copy must also see the priority entry, done
  // before the copy's COMMAND write, and take it first. The model judges
  // every result against that order.
  localparam bit [63:0] ORDER_KEY = 64'h7E00_0000_0000_0000;

  // An overflow APPEND that meets a pass past the priority list's end stays
  // busy until that pass has read its last row, which needs room in the
  // result FIFO. Results are let through once a command has waited this
  // many clk cycles, and its done is then awaited with the usual bound.
  localparam int ORDER_HOLD = 150;

  bit order_waiting = 1'b0;
  int order_late = 0;                    // APPENDs still busy when the results were let through

  function automatic entry_t order_entry(bit [63:0] match_bits, bit overflow);
    entry_t e;
    e.match_bits = match_bits;
    e.ignore_bits = 0;
    e.source = 0;
    e.any_source = 1;
    e.offset = 0;
    e.length = 32'hFFFF_FFFF;
    e.min_free = 0;
    e.use_once = 0;
    e.local_managed = 0;
    e.overflow = overflow;
    e.buffer = 0;
    e.tag = 0;
    e.handle = 0;
    e.handle_known = 0;
    e.id = 0;
    return e;
  endfunction

  task automatic order_append(entry_t e, output bit [7:0] handle);
    int code;
    order_waiting = 1;
    side_running++;
    fork
      begin
        for (int i = 0; i < ORDER_HOLD && order_waiting; i++)
          @(posedge clk);
        if (order_waiting && res_hold) begin
          res_hold = 0;
          order_late++;
        end
        side_running--;
      end
    join_none
    append(e, code, handle);
    order_waiting = 0;
    wait_sides();
    if (code != CODE_OK)
      fail($sformatf("APPEND behind a held pass answered %0d", code));
  endtask

  // One round on lists of persistent entries. res_ready drops `drop` clk
  // cycles after the first of 96 headers is accepted, and the priority
  // entry is written `write_at` cycles after it. Where the overflow list is
  // one row long, the pass that waits for room has not read it yet, so an
  // overflow entry written straight into the list would reach that pass.
  task automatic order_round(int priority_entries, int overflow_entries, int drop, int write_at, bit [23:0] tag);
    entry_t   a;
    entry_t   b;
    header_t  h;
    bit [7:0] handle;
    longint   seen;
    longint   first;

    core_reset_pulse(40.0);
    for (int i = 0; i < priority_entries; i++)
      append_ok(order_entry(64'h0F00_0000_0000_0000 + 2 * i, 0), handle);
    for (int i = 0; i < overflow_entries; i++)
      append_ok(order_entry(64'h0F00_0000_0000_0001 + 2 * i, 1), handle);

    h.match_bits = ORDER_KEY;
    h.source = 0;
    h.length = 1;
    res_hold = drop == 0;
    seen = accept_count;
    repeat (96)
      send(h);
    wait (accept_count > seen);
    first = cycle;
    if (drop > 0) begin
      wait_clk(drop);
      res_hold = 1;
    end
    while (cycle < first + write_at)
      @(posedge clk);

    a = order_entry(ORDER_KEY, 0);
    a.use_once = 1;
    a.tag = tag;
    order_append(a, handle);
    b = a;
    b.overflow = 1;
    order_append(b, handle);
    if (res_hold) begin
      wait_clk(100);
      res_hold = 0;
    end
    drain();

    // Two more headers on the key take whatever of the pair is left, the
    // priority entry first
    send(h);
    send(h);
    drain();
    if (model.live_total() != priority_entries + overflow_entries || model.pending.size() != 0)
      fail($sformatf("%0d entries live and %0d pending after 98 headers on the key, expected %0d and none",
                     model.live_total(), model.pending.size(), priority_entries + overflow_entries));
  endtask

  task automatic order_across_lists();
    order_round(1, 1, 0, 600, 24'hA0A000);
    for (int round = 0; round < 8; round++)
      order_round(1 + round % 4, 1 + round / 4, 1 + 23 * round, 350, 24'hA0A001 + 24'(round));
    note($sformatf("order across the lists: %0d APPENDs still busy when the results were let through", order_late));
    core_reset_pulse(40.0);
  endtask

  // R4 and R5 on full lists
  task automatic test_review_full();
    entry_t   first[$];
    entry_t   second[$];
    entry_t   survivors[$];
    bit [7:0] handle;
    int       code;

    // R4: results held back across the free and reuse of a segment
    for (int i = 0; i < 16; i++) begin
      entry_t e = use_once_entry(tagged_bits(16'hE4A0, i), 0);
      append_ok(e, handle);
      first.push_back(e);
    end
    res_hold = 1;
    foreach (first[i])
      send_for(first[i]);
    wait (hdr_queue.size() == 0 && !hdr_valid);
    wait_clk(400);
    for (int i = 0; i < 16; i++) begin
      entry_t e = use_once_entry(tagged_bits(16'hE4B0, i), i % 2);
      append_ok(e, handle);
      second.push_back(e);
    end
    foreach (second[i])
      send_for(second[i]);
    wait_clk(400);
    res_hold = 0;
    drain();

    // Same with the result path stalling while passes keep running
    for (int round = 0; round < 3; round++) begin
      first.delete();
      for (int i = 0; i < 16; i++) begin
        entry_t e = use_once_entry(tagged_bits(16'hE4C0 + 16'(round), i), round % 2);
        append_ok(e, handle);
        first.push_back(e);
      end
      res_stall_pct = 85;
      foreach (first[i]) begin
        send_for(first[i]);
        send(random_header());
      end
      for (int i = 0; i < 16; i++)
        append_ok(use_once_entry(tagged_bits(16'hE4D0 + 16'(round), i), 1 - round % 2), handle);
      consume_all();
      res_stall_pct = 0;
    end
    settle();
    check_empty();

    // R5: 256 use-once entries in 16 segments
    note("R5 fill");
    first.delete();
    for (int i = 0; i < 256; i++) begin
      entry_t e = use_once_entry(tagged_bits(16'hE5A0, i), 0);
      append_ok(e, handle);
      first.push_back(e);
    end
    settle();
    check_counts();
    append(use_once_entry(random64(), 1), code, handle);
    if (code == CODE_OK)
      fail("APPEND accepted with 256 entries live");

    // R4: refused on a full list and retried at once, while 48 unlinks wait
    // at the result port
    res_hold = 1;
    for (int i = 0; i < 48; i++)
      send_for(first[(i / 15) * 16 + i % 15]);
    wait (hdr_queue.size() == 0 && !hdr_valid);
    wait_clk(300);
    repeat (10) begin
      append(use_once_entry(tagged_bits(16'hE4E0, 0), 1), code, handle);
      if (code == CODE_OK)
        break;
    end
    res_hold = 0;
    if (code != CODE_OK)
      append_retry(use_once_entry(tagged_bits(16'hE4E0, 1), 1), handle);

    // R5: leave one live entry in each segment
    note("R5 consume");
    for (int i = 48; i < 240; i++)
      send_for(first[(i / 15) * 16 + i % 15]);
    drain();
    settle();
    check_counts();

    // Refill to 256, the priority list to 15 segments because the overflow
    // entry holds the 16th. New entries share bits with a survivor, so the
    // older entry must win.
    note("R5 refill");
    foreach (model.lists[0][i])
      survivors.push_back(model.lists[0][i]);
    for (int i = 0; model.live_total() < 256 && i < 400; i++) begin
      entry_t e = use_once_entry(survivors[i % survivors.size()].match_bits, model.count(0) >= 240);
      e.tag = 24'hE5B000 + i;
      append_retry(e, handle);
    end
    settle();
    check_counts();
    repeat (3)
      foreach (survivors[i])
        send_for(survivors[i]);
    drain();
    settle();
    check_counts();

    handle_return();
  endtask

  // A handle is back in the pool once the result that unlinked its entry
  // has been taken. Six unlinks wait at res_ on a full pool after their
  // pass has written the list back, so that only the handles are short.
  task automatic handle_return();
    entry_t    e;
    bit [7:0]  handle;
    bit [7:0]  freed;
    int        code;
    bit [31:0] counts;
    bit [31:0] free;
    longint    seen;
    bit        packed_list;

    core_reset_pulse(40.0);
    for (int i = 0; i < 256; i++)
      append_ok(use_once_entry(tagged_bits(16'hE6A0, i), 0), handle);
    settle();
    check_counts();

    res_hold = 1;
    for (int i = 0; i < 6; i++)
      send_for(model.lists[0][40 * i + 7]);
    wait (hdr_queue.size() == 0 && !hdr_valid);
    wait_clk(600);
    read_counts(counts, free);
    packed_list = counts[8:0] < 256;
    if (!packed_list)
      note("the list still counts the unlinked entries, so LIST_FULL is allowed");

    // Every handle is held while the results wait
    append(use_once_entry(tagged_bits(16'hE6B0, 0), 0), code, handle);
    if (code == CODE_OK || (packed_list && code != CODE_NO_HANDLE))
      fail($sformatf("APPEND answered %0d with every handle held and %0d entries listed", code, counts[8:0]));

    // One result taken, and the APPEND written right behind it gets its handle
    e = use_once_entry(tagged_bits(16'hE6B0, 1), 0);
    stage(e);
    seen = result_count;
    res_credit = 1;
    wait (result_count > seen);
    freed = last_result[15:8];
    append(e, code, handle);
    if (packed_list && (code != CODE_OK || handle != freed))
      fail($sformatf("APPEND right behind the result that freed handle %0d answered %0d with handle %0d",
                     freed, code, handle));

    // And a READ_COUNTS right behind the next one counts its handle free
    seen = result_count;
    res_credit = 1;
    wait (result_count > seen);
    read_counts(counts, free);
    if (free[8:0] != 1)
      fail($sformatf("FREE %h right behind the result that freed a handle, expected one free handle", free));

    res_hold = 0;
    res_credit = 0;
    drain();
    consume_all();
    settle();
    check_empty();
  endtask

  // Appends against passes, empty lists and a full pool
  task automatic test_review2();
    bit [7:0] handle;
    entry_t   e;
    int       code;

    // Empty list, then an append and a short pass at once
    for (int i = 0; i < 16; i++) begin
      repeat (4)
        send(random_header());
      e = use_once_entry(tagged_bits(16'hF2A0, i), i % 2);
      side_running++;
      fork
        begin
          wait_hclk(i);
          send(random_header());
          send_for(e);
          send(random_header());
          side_running--;
        end
      join_none
      append_ok(e, handle);
      wait_sides();
      drain();
      consume_all();
    end
    check_counts();

    // 256 use-once entries, 48 consumed, then an overflow append with no
    // further headers, which must complete
    for (int i = 0; i < 256; i++)
      append_ok(use_once_entry(tagged_bits(16'hF3A0, i), 0), handle);
    for (int i = 0; i < 48; i++)
      send_for(model.lists[0][i * 5]);
    wait (hdr_queue.size() == 0 && !hdr_valid);
    e = use_once_entry(tagged_bits(16'hF3B0, 0), 1);
    append_retry(e, handle);
    drain();

    // More headers and appends against the full pool
    traffic(SOURCE_RANDOM, 10, 20);
    for (int i = 0; i < 60; i++) begin
      append(use_once_entry(tagged_bits(16'hF3C0, i), $urandom_range(1)), code, handle);
      wait_clk($urandom_range(40));
    end
    traffic_off();
    consume_all();
    settle();
    check_empty();

    // An append right after a pass launched on a 32-entry list
    for (int i = 0; i < 32; i++)
      append_ok(persistent_entry(tagged_bits(16'hF1A0, i), 0), handle);
    traffic(SOURCE_WORKLOAD, 0, 0);
    for (int i = 0; i < 24; i++) begin
      longint seen = accept_count;
      wait (accept_count > seen);
      wait_clk(i * 3 % 70);
      e = use_once_entry(tagged_bits(16'hF1B0, i), i % 2);
      append_ok(e, handle);
      send_for(e);
    end
    traffic_off();
    check_counts();
  endtask

  // PIPELINE MODEL CASES

  // Writes the staging registers ahead of an APPEND, so that its COMMAND
  // write goes out on its own at the chosen time
  task automatic stage(entry_t e);
    ahb_lock();
    u_ahb.clear();
    for (bit [11:0] addr = REG_MATCH_LO; addr <= REG_BUFFER_HI; addr += 4) begin
      bit [31:0] word = staging_word(e, addr);
      if (!staged.exists(addr) || staged[addr] != word) begin
        u_ahb.push(1'b1, addr, word);
        staged[addr] = word;
      end
    end
    if (u_ahb.ops.size() > 0)
      u_ahb.run();
    foreach (u_ahb.ops[i])
      if (u_ahb.ops[i].error)
        fail($sformatf("staging write to %h got ERROR", u_ahb.ops[i].addr));
    ahb_unlock();
  endtask

  // Sends one header and returns at the edge that accepts it
  task automatic send_now(header_t h);
    longint seen;
    seen = accept_count;
    send(h);
    wait (accept_count > seen);
  endtask

  // End of list on an odd count against the next pass's first row. Each
  // round unlinks one entry ahead of the last row and has a one-header
  // batch waiting when that pass reads its last row.
  task automatic models_end_of_list(int overflow_entries);
    bit [7:0] handle;
    int       last;

    for (int i = 0; i < 256 - overflow_entries; i++)
      append_ok(use_once_entry(tagged_bits(16'hA0E0, i), 0), handle);
    for (int i = 0; i < overflow_entries; i++)
      append_ok(use_once_entry(tagged_bits(16'hA0E1, i), 1), handle);
    settle();

    last = overflow_entries > 0;
    for (int round = 0; round < 6; round++) begin
      int position = model.count(last) - 3 - $urandom_range(40);
      send_now(header_for(model.lists[last][position], 0));
      wait_clk(5 + 19 * round);
      send_for(model.lists[0][0]);
      drain();
    end

    // No entry lost or doubled: every one is matched once, in list order
    for (int l = 0; l < 2; l++)
      foreach (model.lists[l][i])
        send_for(model.lists[l][i]);
    drain();
    settle();
    check_empty();
  endtask

  // A direct append to the empty overflow list while the write-back writes
  // a one-row priority list that ends on an odd count
  task automatic models_direct_append();
    bit [7:0] handle;
    for (int delay = 0; delay < 32; delay += 2) begin
      entry_t x = use_once_entry(tagged_bits(16'hA0D0, 2 * delay), 0);
      entry_t y = use_once_entry(tagged_bits(16'hA0D0, 2 * delay + 1), 0);
      entry_t z = use_once_entry(tagged_bits(16'hA0D1, delay), 1);
      append_ok(x, handle);
      append_ok(y, handle);
      stage(z);
      send_now(header_for(y, 0));
      wait_hclk(delay);
      append_ok(z, handle);
      send_for(z);
      send_for(x);
      drain();
    end
    settle();
    check_empty();
  endtask

  // An append to the priority list whose command reaches the core around
  // the cycle in which the pass over that list ends it
  task automatic models_queue_decision();
    bit [7:0] handle;
    for (int delay = 0; delay < 36; delay++) begin
      entry_t x = use_once_entry(tagged_bits(16'hA0C0, 2 * delay), 0);
      entry_t y = use_once_entry(tagged_bits(16'hA0C0, 2 * delay + 1), 0);
      append_ok(x, handle);
      stage(y);
      send_now(random_header());
      wait_hclk(delay);
      append_ok(y, handle);
      send_for(y);
      send_for(x);
      drain();
    end
    settle();
    check_empty();
  endtask

  // Case 1: an append to a list of two full segments right after a pass
  // over it launched, then a header that only the new entry matches
  task automatic models_past_tail();
    bit [7:0] handle;
    for (int i = 0; i < 32; i++)
      append_ok(persistent_entry(tagged_bits(16'hA010, i), 0), handle);
    for (int delay = 0; delay < 8; delay++) begin
      entry_t e = use_once_entry(tagged_bits(16'hA011, delay), 0);
      stage(e);
      send_now(random_header());
      wait_hclk(delay);
      append_ok(e, handle);
      send_for(e);
      drain();
    end
    core_reset_pulse(40.0);
  endtask

  // Case 2: null passes, then a header that must find a new entry
  task automatic models_null_then_short();
    bit [7:0] handle;
    for (int k = 0; k < 6; k++) begin
      entry_t e = use_once_entry(tagged_bits(16'hA020, k), 0);
      stage(e);
      repeat (48)
        send(random_header());
      wait_hclk(2 * k);
      append_ok(e, handle);
      send_for(e);
      drain();
    end

    // The 49th header right behind the 48, with the append done or not
    for (int k = 0; k < 4; k++) begin
      entry_t e = use_once_entry(tagged_bits(16'hA021, k), k % 2);
      stage(e);
      repeat (48)
        send(random_header());
      send_for(e);
      wait_hclk(3 * k);
      append_ok(e, handle);
      drain();
      consume_all();
    end
    settle();
    check_empty();
  endtask

  // Case 3: a pass empties the priority list's only segment while every
  // other segment is full, and the overflow list takes the freed segment
  task automatic models_segment_reuse();
    bit [7:0] handle;
    entry_t   first[$];
    for (int i = 0; i < 240; i++)
      append_ok(persistent_entry(tagged_bits(16'hA030, i), 1), handle);
    for (int round = 0; round < 3; round++) begin
      entry_t e;
      first.delete();
      for (int i = 0; i < 16; i++) begin
        e = use_once_entry(tagged_bits(16'hA031 + 16'(round), i), 0);
        append_ok(e, handle);
        first.push_back(e);
      end
      settle();

      // Passes wait at their last row while results are held, so the 16
      // headers gather into one batch
      res_hold = 1;
      repeat (48)
        send(random_header());
      wait (hdr_queue.size() == 0 && !hdr_valid);
      wait_clk(400);
      foreach (first[i])
        send(header_for(first[i], 0));
      wait (hdr_queue.size() == 0 && !hdr_valid);
      wait_clk(50);
      res_hold = 0;
      wait_clk(20 * round);
      repeat (4)
        send_for(first[$urandom_range(15)]);
      e = use_once_entry(tagged_bits(16'hA034, round), 1);
      append_retry(e, handle);
      send_for(e);
      drain();
      settle();
      check_counts();
    end
    core_reset_pulse(40.0);
  endtask

  // Case 4: one segment's entries consumed on a full list, headers stopped,
  // and then appends that must succeed
  task automatic models_freed_no_headers();
    bit [7:0] handle;
    int       tries;
    for (int i = 0; i < 256; i++)
      append_ok(use_once_entry(tagged_bits(16'hA040, i), 0), handle);
    settle();
    for (int i = 0; i < 16; i++)
      send_for(model.lists[0][i]);
    drain();
    tries = code_count[CODE_NO_HANDLE] + code_count[CODE_LIST_FULL];
    append_retry(use_once_entry(tagged_bits(16'hA041, 0), 0), handle);
    note($sformatf("append after the write-back took %0d refusals",
                   code_count[CODE_NO_HANDLE] + code_count[CODE_LIST_FULL] - tries));
    settle();
    for (int i = 1; i < 16; i++)
      append_ok(use_once_entry(tagged_bits(16'hA041, i), 0), handle);
    check_counts();
    consume_all();
    settle();
    check_empty();
  endtask

  // Appends to the priority list queued to passes that go on into a long
  // overflow list, so that the first overflow rows can keep the append's
  // half busy when the priority list ends. Every new entry must be found.
  task automatic models_queued_before_overflow();
    bit [7:0] handle;
    for (int i = 0; i < 40; i++)
      append_ok(persistent_entry(tagged_bits(16'hA050, i), 0), handle);
    for (int i = 0; i < 64; i++)
      append_ok(persistent_entry(tagged_bits(16'hA051, i), 1), handle);
    settle();
    traffic(SOURCE_WORKLOAD, 0, 0);
    for (int i = 0; i < 48; i++) begin
      longint seen = accept_count;
      entry_t e = use_once_entry(tagged_bits(16'hA052, i), 0);
      wait (accept_count > seen);
      wait_clk((i * 11) % 97);
      append_ok(e, handle);
      send_for(e);
    end
    traffic_off();
    settle();
    check_counts();
    core_reset_pulse(40.0);
  endtask

  task automatic test_models();
    models_end_of_list(0);
    models_end_of_list(192);
    models_direct_append();
    models_queue_decision();
    models_past_tail();
    models_null_then_short();
    models_segment_reuse();
    models_freed_no_headers();
    models_queued_before_overflow();
  endtask

  // EDGES

  // Filler entries in the overflow list make every pass 128 rows long, so
  // that each batch holds 48 headers and reaches every slot. The targets sit
  // at the head of the priority list, in both halves of a row.
  function automatic entry_t edge_target(int index, bit local_managed);
    entry_t e = persistent_entry(tagged_bits(16'hED00, index), 0);
    e.any_source = 0;
    e.source = $urandom;
    if (local_managed) begin
      e.local_managed = 1;
      e.offset = $urandom;
      e.length = e.offset + (($urandom_range(3) == 0) ? ~e.offset : $urandom_range(~e.offset));
      e.min_free = $urandom;
    end
    return e;
  endfunction

  task automatic edges_setup(int targets, bit local_managed);
    bit [7:0] handle;
    for (int i = 0; i < targets; i++)
      append_ok(edge_target(i, local_managed), handle);
    for (int i = model.live_total(); i < 256; i++)
      append_ok(persistent_entry(tagged_bits(16'hEDF0, i), 1), handle);
    settle();
  endtask

  task automatic edges_teardown();
    drain();
    core_reset_pulse(40.0);
  endtask

  // Headers that differ from a target in one bit of the key must miss. Two
  // batches flip one bit for all 48 slots, against both halves of each row.
  task automatic edges_key();
    header_t h;
    edges_setup(16, 0);
    for (int b = 0; b < 96; b++) begin
      for (int i = 0; i < 96; i++) begin
        h = header_for(model.lists[0][(i + i / 48) % 16], 0);
        if (b < 64)
          h.match_bits[b] = ~h.match_bits[b];
        else
          h.source[b - 64] = ~h.source[b - 64];
        send(h);
      end
      if (b % 4 == 3)
        drain();
    end
    edges_teardown();
  endtask

  // Message lengths at the edges of fit and of the minimum free size, with
  // runs of headers on one locally managed entry so that later slots see an
  // offset that an earlier slot of the same pass has moved. The lengths are
  // chosen from a copy of the list that follows each header in turn.
  task automatic edges_fit();
    entry_t   shadow[$];
    header_t  h;
    int       target;
    bit [7:0] handle;
    edges_setup(16, 1);
    for (int round = 0; round < 8; round++) begin
      for (int i = model.count(0); i < 16; i++)
        append_ok(edge_target(16 * round + i, 1), handle);
      shadow.delete();
      foreach (model.lists[0][i])
        shadow.push_back(model.lists[0][i]);
      target = 0;
      for (int i = 0; i < 480; i++) begin
        bit [31:0] room;
        bit [31:0] spare;
        if ($urandom_range(2) == 0)
          target = $urandom_range(shadow.size() - 1);
        h = header_for(shadow[target], 0);
        room = (shadow[target].offset > shadow[target].length) ? 32'd0 : shadow[target].length - shadow[target].offset;
        spare = room - {16'd0, shadow[target].min_free};
        case ($urandom_range(8))
          0: h.length = room;
          1: h.length = room + 1;
          2: h.length = spare;
          3: h.length = spare + 1;
          4: h.length = ~shadow[target].offset + 1 + $urandom_range(3);
          5: h.length = room - $urandom_range(3);
          6: h.length = $urandom;
          default: h.length = (room > 0) ? $urandom_range(room) : 0;
        endcase
        send(h);
        for (int k = 0; k < shadow.size(); k++)
          if (mle_model::entry_matches(shadow[k], h)) begin
            if (mle_model::unlinks(shadow[k], h))
              shadow.delete(k);
            else
              shadow[k].offset = shadow[k].offset + h.length;
            break;
          end
        if (shadow.size() < 2)
          break;
      end
      drain();
    end
    edges_teardown();
  endtask

  // FIT ARITHMETIC

  // Lengths that take an entry's offset to a power-of-two boundary or one
  // byte short of it, to the end of the buffer or past 2^32, and to either
  // side of the minimum free size. They drive long carry and propagate runs
  // through the fit, minimum and offset sums at every bit position. A probe
  // leaves less than the minimum free size, by up to 64 KB, and so unlinks.
  function automatic bit [31:0] edge_length(entry_t e, bit probe);
    bit [31:0] room;
    bit [31:0] mask;
    bit [31:0] step;
    room = (e.offset > e.length) ? 32'd0 : e.length - e.offset;
    mask = (32'd1 << $urandom_range(1, 31)) - 1;
    step = $urandom_range((1 << $urandom_range(1, 16)) - 1);
    if (probe)
      return room - e.min_free + 1 + step;
    case ($urandom_range(11))
      0, 1:    return (mask & ~e.offset) + 1;
      2, 3:    return mask & ~e.offset;
      4:       return room - $urandom_range(1);
      5:       return room + 1;
      6:       return -e.offset + $urandom_range(2) - 1;
      7:       return room - e.min_free;
      8:       return room - e.min_free - step;
      9, 10:   return $urandom_range(4096);
      default: return 0;
    endcase
  endfunction

  // Locally managed targets with a source wildcard and a shared buffer, so
  // that an APPEND rewrites few staging registers
  function automatic entry_t fit_target(int index);
    entry_t e = persistent_entry({32'hF170_0000, 32'(index)}, 0);
    e.any_source = 1;
    e.source = 0;
    e.buffer = 40'h12_3456_0000;
    e.tag = 24'hF17000;
    e.local_managed = 1;
    e.offset = $urandom;
    e.length = ($urandom_range(1) == 0) ? 32'hFFFF_FFFF : e.offset + $urandom_range(~e.offset);
    e.min_free = $urandom;
    return e;
  endfunction

  // Filler entries in the overflow list make every pass 128 rows long, so
  // that every batch holds 48 headers. Each round tops the targets up to 16
  // with no headers about, which makes every APPEND direct and short, and
  // then queues runs of headers on one target until few targets are left, so
  // that most slots see an offset that the slot ahead has just moved, in
  // either half of a row. Probes mostly follow such a move, because each
  // costs a target. The lengths follow a copy of the targets that is updated
  // header by header.
  task automatic fit_rounds(int rounds);
    entry_t   shadow[$];
    header_t  h;
    int       target;
    bit       moved;                     // the last header advanced the target
    int       index;
    bit [7:0] handle;
    for (int i = 0; i < 240; i++)
      append_ok(persistent_entry(tagged_bits(16'hF1F0, i), 1), handle);
    index = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int i = model.count(0); i < 16; i++) begin
        append_ok(fit_target(index), handle);
        index++;
      end
      shadow.delete();
      foreach (model.lists[0][i])
        shadow.push_back(model.lists[0][i]);
      target = 0;
      moved = 0;
      for (int i = 0; i < 480 && shadow.size() >= 4; i++) begin
        if ($urandom_range(3) == 0 || target >= shadow.size()) begin
          target = $urandom_range(shadow.size() - 1);
          moved = 0;
        end
        h = header_for(shadow[target], 0);
        h.length = edge_length(shadow[target], $urandom_range(moved ? 4 : 15) == 0);
        send(h);
        moved = 0;
        if (mle_model::entry_matches(shadow[target], h)) begin
          if (mle_model::unlinks(shadow[target], h)) begin
            shadow.delete(target);
          end
          else begin
            shadow[target].offset = shadow[target].offset + h.length;
            moved = 1;
          end
        end
      end
      drain();
    end
  endtask

  task automatic test_fit();
    fit_rounds(150);
    settle();
    check_counts();
    core_reset_pulse(40.0);
  endtask

  // RANDOM

  task automatic register_checks();
    bit [31:0] data;
    bit [31:0] value;
    bit [11:0] addr;
    bit [11:0] unlisted[$] = '{12'h00C, 12'h038, 12'h03C, 12'h054, 12'h100, 12'hFFC, 12'h012, 12'h041};

    // Staging registers read back what was written
    addr = REG_MATCH_LO + 4 * $urandom_range(9);
    value = $urandom;
    reg_write(addr, value);
    expect_reg(addr, (addr == REG_CONTROL) ? value & 32'h0107_FFFF : value);

    counts_unchanged();

    // Write-only registers read 0, the identity is fixed
    expect_reg(REG_COMMAND, 0);
    expect_reg(REG_MBIST_CONTROL, 0);
    expect_reg(REG_ID, ID_VALUE);

    // Unlisted addresses and other sizes get ERROR and change nothing
    addr = unlisted[$urandom_range(unlisted.size() - 1)];
    expect_error($urandom_range(1), addr, $urandom);
    expect_error(1'b1, REG_MATCH_HI, $urandom, 3'(2'($urandom_range(1)) | ($urandom_range(1) ? 3'b011 : 3'b000)));
    expect_error(1'b0, REG_ID, 0, 3'b001);
    expect_reg(REG_MATCH_HI, staged[REG_MATCH_HI]);
    expect_error(1'b1, REG_COMMAND, 3);
    expect_error(1'b1, REG_COMMAND, 0);
    expect_error(1'b1, REG_COMMAND, 32'h0000_0101);
    expect_reg(REG_COMMAND_STATUS, 0, 32'h1);

    // Unselected transfers and another slave's wait states are ignored
    ahb_lock();
    u_ahb.clear();
    u_ahb.push(1'b1, REG_MATCH_HI, ~staged[REG_MATCH_HI], 3'b010, 2'b10, 1'b0, $urandom_range(2));
    u_ahb.push(1'b1, REG_MATCH_HI, staged[REG_MATCH_HI]);
    u_ahb.push(1'b1, REG_MATCH_LO, ~staged[REG_MATCH_LO], 3'b010, 2'b00);
    u_ahb.push(1'b1, REG_IGNORE_LO, staged[REG_IGNORE_LO], 3'b010, 2'b10);
    u_ahb.push(1'b1, REG_IGNORE_HI, ~staged[REG_IGNORE_HI], 3'b010, 2'b01);
    u_ahb.push(1'b1, REG_IGNORE_HI, staged[REG_IGNORE_HI], 3'b010, 2'b11);
    u_ahb.push(1'b0, REG_MATCH_LO);
    u_ahb.push(1'b0, REG_MATCH_HI);
    u_ahb.push(1'b0, REG_IGNORE_HI);
    u_ahb.run();
    foreach (u_ahb.ops[i])
      if (u_ahb.ops[i].error)
        fail($sformatf("burst transfer %0d to %h got ERROR", i, u_ahb.ops[i].addr));
    if (u_ahb.ops[6].rdata != staged[REG_MATCH_LO] || u_ahb.ops[7].rdata != staged[REG_MATCH_HI]
        || u_ahb.ops[8].rdata != staged[REG_IGNORE_HI])
      fail("IDLE, BUSY or unselected transfer changed a staging register");
    ahb_unlock();

    // Writes to read-only registers change nothing (either response)
    begin
      bit error;
      reg_access(1'b1, REG_ID, 32'h0, 3'b010, data, error);
      expect_reg(REG_ID, ID_VALUE);
    end
  endtask

  // A second COMMAND write while busy gets ERROR and is dropped
  task automatic command_while_busy();
    bit [31:0] counts;
    bit [31:0] free;
    read_counts(counts, free, 0, 1);
  endtask

  task automatic test_random();
    bit [7:0]  handle;
    bit [31:0] counts;
    bit [31:0] free;
    int        code;
    int        refusals;

    edges_key();
    edges_fit();

    for (int epoch = 0; epoch < 3; epoch++) begin
      // Fill until refused, with the header source stopped. The second
      // epoch fills the priority list alone, up to all 256 handles.
      traffic(SOURCE_QUEUE, 0, 10);
      refusals = 0;
      for (int n = 0; n < 400 && refusals < 4; n++) begin
        entry_t e = random_entry();
        if (epoch == 1)
          e.overflow = 0;
        append(e, code, handle);
        refusals = (code == CODE_OK) ? 0 : refusals + 1;
      end
      note($sformatf("epoch %0d filled to %0d and %0d entries", epoch, model.count(0), model.count(1)));

      for (int phase = 0; phase < 8; phase++) begin
        int roll;
        traffic(SOURCE_RANDOM, (phase % 3 == 0) ? 0 : $urandom_range(90), (phase % 2) ? 0 : $urandom_range(70));
        if ($urandom_range(2) == 0)
          res_hold_until = cycle + 200 + $urandom_range(1200);
        for (int n = 0; n < 30; n++) begin
          roll = $urandom_range(99);
          if (roll < 60)
            append(random_entry(), code, handle);
          else if (roll < 80)
            read_counts(counts, free);
          else if (roll < 90)
            register_checks();
          else
            command_while_busy();
          wait_clk($urandom_range(60));
        end
      end
      drain();
      settle();
      check_counts();
      note($sformatf("epoch %0d ends with %0d and %0d entries", epoch, model.count(0), model.count(1)));
      core_reset_pulse(40.0);
    end
    traffic_off();
  endtask

  // ABORTED READ_COUNTS

  // The core's answer is not seen at the ports, so each reset is placed by
  // its offset from the COMMAND write against the shortest latency from the
  // write to done at the register port among the reference READ_COUNTS of
  // the run, which all end OK. An idle core answers about 3 hclk cycles
  // after the write, and done shows 9 to 11 cycles after it. A reset in the
  // last COUNTS_LATE_HCLK cycles before that latency therefore comes after
  // the answer, and one COUNTS_EARLY_HCLK or more cycles before it comes
  // ahead of the answer.
  localparam int COUNTS_LATE_HCLK  = 4;
  localparam int COUNTS_EARLY_HCLK = 7;

  int      counts_latency_short = 0;     // hclk cycles, 0 until a reference is timed
  int      counts_latency_long = 0;
  realtime core_cut_offsets[$];          // core resets that ended a READ_COUNTS ABORTED
  realtime fabric_cut_offsets[$];

  localparam int CASE_MBIST_PENDING = 0;
  localparam int CASE_MBIST_RUNNING = 1;
  localparam int CASE_CORE_EARLY    = 2;
  localparam int CASE_CORE_LATE     = 3;
  localparam int CASE_FABRIC_EARLY  = 4;
  localparam int CASE_FABRIC_LATE   = 5;
  localparam int CASE_AFTER_FABRIC  = 6;
  localparam int CASES              = 7;

  int counts_cases[CASES] = '{0, 0, 0, 0, 0, 0, 0};
  int counts_cut_ok = 0;                 // core reset too late, command ended OK
  int counts_unplaced[2] = '{0, 0};      // core and fabric resets neither early nor late

  function automatic string counts_case_name(int index);
    case (index)
      CASE_MBIST_PENDING: return "READ_COUNTS ended ABORTED with MBIST pending";
      CASE_MBIST_RUNNING: return "READ_COUNTS ended ABORTED with MBIST running";
      CASE_CORE_EARLY:    return $sformatf("READ_COUNTS ended ABORTED by a core reset %0d or more hclk cycles before done",
                                           COUNTS_EARLY_HCLK);
      CASE_CORE_LATE:     return $sformatf("READ_COUNTS ended ABORTED by a core reset in the last %0d hclk cycles before done",
                                           COUNTS_LATE_HCLK);
      CASE_FABRIC_EARLY:  return $sformatf("READ_COUNTS cut by a fabric reset %0d or more hclk cycles before done",
                                           COUNTS_EARLY_HCLK);
      CASE_FABRIC_LATE:   return $sformatf("READ_COUNTS cut by a fabric reset in the last %0d hclk cycles before done",
                                           COUNTS_LATE_HCLK);
      default:            return "READ_COUNTS ended ABORTED while COUNTS and FREE held the fabric reset's 0";
    endcase
  endfunction

  // Sorts the resets once every reference of the run is timed, so that all
  // of them are placed against the same latency
  task automatic place_resets();
    realtime latency;
    realtime late_from;
    realtime early_upto;

    if (counts_latency_short == 0) begin
      fail("no reference READ_COUNTS timed to place the resets against");
      return;
    end
    latency = counts_latency_short * 2 * hclk_half;
    late_from = (counts_latency_short - COUNTS_LATE_HCLK) * 2 * hclk_half;
    early_upto = (counts_latency_short - COUNTS_EARLY_HCLK) * 2 * hclk_half;

    foreach (core_cut_offsets[i])
      if (core_cut_offsets[i] <= early_upto)
        counts_cases[CASE_CORE_EARLY]++;
      else if (core_cut_offsets[i] >= late_from && core_cut_offsets[i] < latency)
        counts_cases[CASE_CORE_LATE]++;
      else
        counts_unplaced[0]++;
    foreach (fabric_cut_offsets[i])
      if (fabric_cut_offsets[i] <= early_upto)
        counts_cases[CASE_FABRIC_EARLY]++;
      else if (fabric_cut_offsets[i] >= late_from && fabric_cut_offsets[i] < latency)
        counts_cases[CASE_FABRIC_LATE]++;
      else
        counts_unplaced[1]++;
  endtask

  task automatic counts_command(output realtime write_time);
    bit     refused;
    entry_t none;
    start_command(COMMAND_READ_COUNTS, none, 1'b0, refused, write_time);
    if (refused)
      fail("READ_COUNTS command write got ERROR");
  endtask

  task automatic wait_from(realtime from, realtime delay);
    if (from + delay > $realtime)
      #(from + delay - $realtime);
  endtask

  // READ_COUNTS with COMMAND_STATUS read in every hclk cycle, for the latency
  task automatic counts_timed();
    counts_check_t bounds;
    bit [31:0]     status;
    bit [31:0]     counts;
    bit [31:0]     free;
    int            cycles;
    realtime       done_time;

    bounds = model.counts_bounds($realtime);
    timed_command(COMMAND_READ_COUNTS, status, cycles, done_time);
    if (status[3:2] != CODE_OK) begin
      fail($sformatf("reference READ_COUNTS answered %0d", status[3:2]));
      return;
    end
    reg_read(REG_COUNTS, counts);
    reg_read(REG_FREE, free);
    counts_held = counts;
    free_held = free;
    counts_known = 1;
    if (!model.counts_seen(bounds, counts, free))
      fail(model.message);

    if (cycles < 0)
      fail("reference READ_COUNTS not done within 16 hclk cycles");
    else begin
      if (counts_latency_short == 0 || cycles < counts_latency_short)
        counts_latency_short = cycles;
      if (cycles > counts_latency_long)
        counts_latency_long = cycles;
    end
  endtask

  // Loads COUNTS and FREE from lists that are not empty, then appends one
  // more entry, so that counts the core takes later differ from them
  task automatic counts_reference(int entries);
    bit [7:0] handle;
    for (int i = model.live_total(); i < entries; i++)
      append_ok(persistent_entry(random64(), i % 3 == 2), handle);
    counts_timed();
    if (counts_held[8:0] == 0 && counts_held[24:16] == 0)
      fail($sformatf("reference READ_COUNTS reads COUNTS %h with %0d entries live", counts_held,
                     model.live_total()));
    append_ok(persistent_entry(random64(), $urandom_range(1)), handle);
  endtask

  // A READ_COUNTS while MBIST is busy must end ABORTED. Pending needs
  // results still held at res_, running needs none outstanding and MBIST
  // still busy after the answer.
  task automatic counts_in_mbist(bit running);
    realtime   write_time;
    realtime   done_time;
    bit [31:0] status;
    bit        held;
    bit        zero_held;
    held = res_hold && res_credit == 0 && model.outstanding() > 0;
    zero_held = counts_known && counts_held == 0 && free_held == 0;
    counts_command(write_time);
    wait_command(status, done_time);
    if (status[3:2] != CODE_ABORTED) begin
      fail($sformatf("READ_COUNTS answered %0d with MBIST %s", status[3:2], running ? "running" : "pending"));
      reg_read(REG_COUNTS, counts_held);
      reg_read(REG_FREE, free_held);
      return;
    end
    counts_kept(running ? "running MBIST" : "pending MBIST");
    reg_read(REG_STATUS, status);
    if (running ? (status[2] && !held && model.outstanding() == 0) : (held && model.outstanding() > 0))
      counts_cases[running ? CASE_MBIST_RUNNING : CASE_MBIST_PENDING]++;
    if (zero_held)
      counts_cases[CASE_AFTER_FABRIC]++;
  endtask

  // With results held at res_ MBIST waits, and two READ_COUNTS go in before
  // and two after the results are let through. Without, MBIST runs at once.
  task automatic counts_through_mbist(bit hold_results);
    realtime   start;
    realtime   done_time;
    realtime   busy_seen;
    bit [31:0] status;

    if (hold_results) begin
      res_hold = 1;
      repeat (6)
        send(random_header());
      wait (hdr_queue.size() == 0 && !hdr_valid);
      wait_clk(60);
    end
    reg_write(REG_MBIST_CONTROL, 1);
    start = u_ahb.ops[0].end_time;
    model.mbist_started(start);
    status = 0;
    for (int polls = 0; polls < 40 && !status[2]; polls++)
      reg_read(REG_STATUS, status);
    if (!status[2])
      fail($sformatf("STATUS %h does not show MBIST busy after the start", status));

    if (hold_results) begin
      if (model.outstanding() == 0)
        fail("no result held at the MBIST start");
      repeat (2)
        counts_in_mbist(0);
      res_hold = 0;
      drain();
    end
    wait_clk(200);
    repeat (2)
      counts_in_mbist(1);

    wait_mbist_ahb(done_time, busy_seen, status);
    check_mbist_outcome(status);
    if (!model.mbist_done(start))
      fail(model.message);
    counts_unchanged();
  endtask

  // Core reset a given time after the COMMAND write of a READ_COUNTS. A late
  // reset lets the command end OK with the counts before the reset.
  task automatic counts_cut_by_core_reset(realtime delay);
    realtime   write_time;
    realtime   reset_time;
    realtime   done_time;
    bit [31:0] status;
    bit [31:0] counts;
    bit [31:0] free;
    bit [31:0] counts_before;
    bit [31:0] free_before;
    bit        zero_held;
    int        entries[2];

    for (int l = 0; l < 2; l++)
      entries[l] = model.count_upto(l, append_id);
    counts_before = {7'd0, 9'(entries[1]), 7'd0, 9'(entries[0])};
    free_before = {11'd0, 5'(16 - mle_model::segments_of(entries[0]) - mle_model::segments_of(entries[1])),
                   7'd0, 9'(256 - entries[0] - entries[1])};
    zero_held = counts_known && counts_held == 0 && free_held == 0;

    counts_command(write_time);
    wait_from(write_time, delay);
    reset_time = $realtime;
    rst_n = 1'b0;
    side_running++;
    fork
      begin
        #(40.0);
        rst_n = 1'b1;
        side_running--;
      end
    join_none
    wait_command(status, done_time);
    wait_sides();

    if (status[3:2] == CODE_OK) begin
      counts_cut_ok++;
      reg_read(REG_COUNTS, counts);
      reg_read(REG_FREE, free);
      if (counts != counts_before || free != free_before)
        fail($sformatf("READ_COUNTS ended OK across a core reset reads COUNTS %h and FREE %h, before the reset %h and %h",
                       counts, free, counts_before, free_before));
      counts_held = counts;
      free_held = free;
      counts_known = 1;
    end
    else if (status[3:2] == CODE_ABORTED) begin
      counts_kept("a core reset");
      core_cut_offsets.push_back(reset_time - write_time);
      if (zero_held)
        counts_cases[CASE_AFTER_FABRIC]++;
    end
    else begin
      fail($sformatf("READ_COUNTS cut by a core reset answered %0d", status[3:2]));
    end
    wait_status_out_of_reset();
  endtask

  // Fabric reset a given time after the COMMAND write of a READ_COUNTS.
  // COUNTS and FREE read 0 from then on, also once the core has carried the
  // command out.
  task automatic counts_cut_by_fabric_reset(realtime delay);
    realtime write_time;
    realtime reset_time;

    counts_command(write_time);
    wait_from(write_time, delay);
    reset_time = $realtime;
    hresetn = 1'b0;
    #(4 * hclk_half);
    hresetn = 1'b1;
    first_ahb_access();
    staged_cleared();
    staged[REG_MATCH_LO] = 32'h5A5A_0F0F;
    fabric_cut_offsets.push_back(reset_time - write_time);

    command_gap();
    wait_clk(100);
    expect_reg(REG_COMMAND_STATUS, 0);
    counts_unchanged();
  endtask

  // Reset edges are swept in half hclk steps from the end of the status
  // read behind the COMMAND write to past the slowest answer of an idle
  // engine. The bench self-test shortens the sweep with +counts_offsets to
  // see the case counts fail.
  int counts_offsets = 34;

  function automatic realtime counts_offset(int step);
    return 2 * hclk_half + 0.3 + step * hclk_half;
  endfunction

  task automatic test_counts_aborted();
    void'($value$plusargs("counts_offsets=%d", counts_offsets));

    // MBIST right behind the reference, and behind a core reset that has
    // cleared the core but not COUNTS and FREE
    counts_reference(20);
    counts_through_mbist(1);
    for (int round = 0; round < 2; round++) begin
      counts_reference(20);
      core_reset_pulse(40.0);
      counts_unchanged();
      fill(12, 0);
      counts_through_mbist(round == 0);
    end

    // Core reset sweep
    for (int step = 0; step < counts_offsets; step++) begin
      counts_reference(4 + step % 5);
      counts_cut_by_core_reset(counts_offset(step));
    end

    // Fabric reset sweep. After each reset COUNTS and FREE must hold 0
    // through READ_COUNTS that MBIST or a core reset ends ABORTED.
    for (int step = 0; step < counts_offsets; step++) begin
      counts_reference(4 + step % 5);
      counts_cut_by_fabric_reset(counts_offset(step));
      if (step % 2 == 0)
        counts_through_mbist(step % 4 == 0);
      else
        counts_cut_by_core_reset(counts_offset(step));
    end
    check_empty();

    // Case counts
    place_resets();
    note($sformatf("READ_COUNTS done after %0d to %0d hclk cycles", counts_latency_short, counts_latency_long));
    note($sformatf("READ_COUNTS cases: MBIST pending %0d, running %0d, core reset early %0d, late %0d, neither %0d, OK %0d",
                   counts_cases[CASE_MBIST_PENDING], counts_cases[CASE_MBIST_RUNNING], counts_cases[CASE_CORE_EARLY],
                   counts_cases[CASE_CORE_LATE], counts_unplaced[0], counts_cut_ok));
    note($sformatf("READ_COUNTS cases: fabric reset early %0d, late %0d, neither %0d, ABORTED after a fabric reset %0d",
                   counts_cases[CASE_FABRIC_EARLY], counts_cases[CASE_FABRIC_LATE], counts_unplaced[1],
                   counts_cases[CASE_AFTER_FABRIC]));
    foreach (counts_cases[i])
      if (counts_cases[i] == 0)
        fail($sformatf("case not reached: %s", counts_case_name(i)));
  endtask

  // TEST PROCESSES

  // Every test runs in a process of its own, started by number. Verilator
  // builds each process as one coroutine with every task it calls copied
  // in, and one process holding all tests is far too slow to compile.
  int started = -1;
  bit finished = 1'b0;

  initial begin
    wait (started == 0);
    test_workload();
    finished = 1'b1;
  end

  initial begin
    wait (started == 1);
    test_mbist();
    finished = 1'b1;
  end

  initial begin
    wait (started == 2);
    test_resets();
    test_counts_aborted();
    finished = 1'b1;
  end

  initial begin
    wait (started == 3);
    test_review();
    finished = 1'b1;
  end

  initial begin
    wait (started == 4);
    test_review_full();
    finished = 1'b1;
  end

  initial begin
    wait (started == 5);
    test_review2();
    finished = 1'b1;
  end

  initial begin
    wait (started == 6);
    test_models();
    finished = 1'b1;
  end

  initial begin
    wait (started == 7);
    test_random();
    finished = 1'b1;
  end

  initial begin
    wait (started == 8);
    test_fit();
    finished = 1'b1;
  end

  initial begin
    wait (started == 9);
    test_counts_aborted();
    finished = 1'b1;
  end

  task automatic run_test();
    int number;
    case (test_name)
      "workload":       number = 0;
      "mbist":          number = 1;
      "resets":         number = 2;
      "review":         number = 3;
      "review_full":    number = 4;
      "review2":        number = 5;
      "models":         number = 6;
      "random":         number = 7;
      "fit":            number = 8;
      "counts_aborted": number = 9;
      default:          number = -1;
    endcase
    if (number < 0) begin
      fail("unknown test");
      return;
    end
    drift = drift || test_name inside {"resets", "review2", "random", "models", "fit", "counts_aborted"};
    power_on(test_name == "resets");
    started = number;
    wait (finished);
    traffic_off();
  endtask

  // RUN

  task automatic finish_run();
    errors += u_ahb.errors + u_tap.errors;
    if (errors == 0 && model.outstanding() != 0)
      fail($sformatf("%0d headers unanswered at the end", model.outstanding()));
    $display("%s: %0d headers accepted, %0d results, %0d matched, %0d unlinked", test_name,
             accept_count, result_count, model.matched_total, model.unlinked_total);
    $display("%s: APPEND answered OK %0d, NO_HANDLE %0d, LIST_FULL %0d, ABORTED %0d", test_name,
             code_count[CODE_OK], code_count[CODE_NO_HANDLE], code_count[CODE_LIST_FULL], code_count[CODE_ABORTED]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish(0);
  endtask

  initial begin
    #(400_000.0);
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    drift = $test$plusargs("drift");
    #(0.001);
    model = new(512 * clk_period);
    run_test();
    finish_run();
  end

endmodule
