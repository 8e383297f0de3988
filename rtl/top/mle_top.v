// Top of the match list engine with its eight match tiles.
module mle_top #(
    parameter SLOTS = 6
) (
    input          clk,
    input          rst_n,
    input          hclk,
    input          hresetn,
    input          tck,
    input          trst_n,

    input          hdr_valid,
    output         hdr_ready,
    input  [127:0] hdr_data,

    output         res_valid,
    input          res_ready,
    output [127:0] res_data,

    input          ahb_hsel,
    input  [11:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output         ahb_hreadyout,
    output         ahb_hresp,
    output [31:0]  ahb_hrdata,

    input          tap_tdi,
    input          tap_tms,
    output         tap_tdo,

    input          test_mode,
    input          scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [15:0]  scan_out
);

    localparam TURN = 2;

    // RESETS

    wire rst_n_sync;
    wire core_rst_h_n;
    wire hrst_n;

    mle_reset_sync u_reset_core (
        .clk        (clk),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_n_sync)
    );

    // A second core synchronizer sits beside the res_ port, so the gate that
    // drops res_valid at once is not fed across the die.
    wire result_rst_n_sync;

    mle_reset_sync u_reset_result (
        .clk        (clk),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (result_rst_n_sync)
    );

    mle_reset_sync u_reset_core_h (
        .clk        (hclk),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_h_n)
    );

    mle_reset_sync u_reset_fabric (
        .clk        (hclk),
        .arst_n     (hresetn),
        .test_mode  (test_mode),
        .rst_n_sync (hrst_n)
    );

    // Each tile, the west units and the east units take the core reset
    // through a register of their own, which keeps the synchronizer's
    // fanout small.
    // verilator lint_off SYNCASYNCNET
    reg       core_reset_n;
    // verilator lint_on SYNCASYNCNET
    reg       east_reset_n;
    reg [7:0] tile_reset_n;

    always @(posedge clk) begin
        core_reset_n <= rst_n_sync;
        east_reset_n <= rst_n_sync;
        tile_reset_n <= {8{rst_n_sync}};
    end

    // MBIST CONTROL

    wire       mbist_start_c;
    wire       mbist_start_t;
    wire       mbist_busy;
    wire       mbist_active;
    wire       mbist_done;
    wire       mbist_fail;
    wire [8:0] mbist_fail_mask;
    reg        mbist_active_q;
    reg        engine_idle;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            mbist_active_q <= 1'b0;
        end else begin
            mbist_active_q <= mbist_active;
        end
    end

    // Both lists and the handle pool are emptied when a run ends.
    wire mbist_clear = mbist_active_q & ~mbist_active;

    // STREAM

    wire [4:0]   stream_ctrl_in;
    wire [251:0] stream_ent0_in;
    wire [251:0] stream_ent1_in;
    wire [4:0]   tile_ctrl [0:7];
    wire [251:0] tile_ent0 [0:7];
    wire [251:0] tile_ent1 [0:7];
    wire [4:0]   turn_ctrl;
    wire [251:0] turn_ent0;
    wire [251:0] turn_ent1;
    // verilator lint_off UNUSEDSIGNAL
    wire [15:0]  tile_scan_out [0:7];
    // verilator lint_on UNUSEDSIGNAL

    wire [7:0]   hld_valid;
    wire [11:0]  hld_slot;
    wire [511:0] hld_hdr;
    wire [7:0]   tres_valid;
    wire [343:0] tres_data;

    // LIST MACRO PORTS

    wire         list_rd_en;
    wire [6:0]   list_rd_addr;
    wire [511:0] list_rd_data;
    wire         list_wr_en0;
    wire [6:0]   list_wr_addr0;
    wire [255:0] list_wr_data0;
    wire         list_wr_en1;
    wire [6:0]   list_wr_addr1;
    wire [255:0] list_wr_data1;

    wire         bist_list_rd_en;
    wire [6:0]   bist_list_rd_addr;
    wire         bist_list_wr_en;
    wire [6:0]   bist_list_wr_addr;
    wire [63:0]  bist_list_wr_data;
    wire         bist_buffer_en;
    wire         bist_buffer_we;
    wire [7:0]   bist_buffer_addr;
    wire [63:0]  bist_buffer_wr_data;

    wire         buffer_en;
    wire         buffer_we;
    wire [7:0]   buffer_addr;
    wire [63:0]  buffer_wr_data;
    wire [63:0]  buffer_rd_data;

    // LIST STATE

    wire [8:0]   tail_p;
    wire [8:0]   tail_o;
    wire [7:0]   rows_p;
    wire [7:0]   rows_o;
    wire [4:0]   segments_p;
    wire [4:0]   segments_o;
    wire [4:0]   free_segments;
    wire         handle_valid;
    wire [7:0]   handle;
    wire [8:0]   free_handles;

    wire         list_done;
    wire [1:0]   done_tag;
    wire [8:0]   done_tail;
    wire [4:0]   done_segments;
    wire [31:0]  written_rows;
    wire [3:0]   list_start;
    wire [3:0]   list_owned;
    wire [3:0]   list_eol_read;
    wire [3:0]   list_ended;
    wire         overflow_reading;
    wire         reading_parity;

    wire         handle_take;
    wire [7:0]   handle_take_id;
    wire         handle_free;
    wire [7:0]   handle_free_id;

    // COMMANDS

    wire         cmd_valid;
    wire [1:0]   cmd_op;
    wire         cmd_list;
    wire [251:0] cmd_entry;
    wire [63:0]  cmd_buffer;
    wire         cmd_done;
    wire [1:0]   cmd_code;
    wire [7:0]   cmd_handle;
    wire [31:0]  cmd_counts;
    wire [31:0]  cmd_free;

    wire         direct_request;
    wire         direct_list;
    wire         direct_grant;
    wire         direct_valid;
    wire         direct_half;
    wire [6:0]   direct_row;
    wire         direct_written;
    wire         queued_valid;
    wire         queued_parity;
    wire         queued_list;
    wire [251:0] append_entry;
    wire         append_written;
    wire         append_refused;
    wire         buffer_write;
    wire [7:0]   buffer_handle;
    wire [63:0]  buffer_data;
    wire         buffer_ack;

    wire         launch;
    wire [6:0]   batch_count;
    wire [6:0]   batch_bound;
    wire [6:0]   batch_count_next;
    wire         credit_return;
    wire         read_valid;
    wire [6:0]   read_row;
    wire [5:0]   read_ctrl;

    wire         intake_idle;
    wire         sched_idle;
    wire         writeback_idle;
    wire         result_idle;
    wire         command_idle;

    // INTAKE

    mle_intake #(
        .SLOTS (SLOTS),
        .TURN  (TURN)
    ) u_intake (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .core_rst_n       (rst_n_sync),
        .hdr_valid        (hdr_valid),
        .hdr_ready        (hdr_ready),
        .hdr_data         (hdr_data),
        .close            (mbist_busy),
        .launch           (launch),
        .batch_count      (batch_count),
        .batch_bound      (batch_bound),
        .batch_count_next (batch_count_next),
        .hld_valid        (hld_valid),
        .hld_slot         (hld_slot),
        .hld_hdr          (hld_hdr),
        .idle             (intake_idle)
    );

    // SEGMENT MAP

    mle_segmap u_segmap (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .clear          (mbist_clear),
        .tail_p         (tail_p),
        .tail_o         (tail_o),
        .rows_p         (rows_p),
        .rows_o         (rows_o),
        .segments_p     (segments_p),
        .segments_o     (segments_o),
        .free_segments  (free_segments),
        .list_done      (list_done),
        .done_list      (done_tag[0]),
        .done_tail      (done_tail),
        .done_segments  (done_segments),
        .direct_done    (direct_written),
        .direct_list    (direct_list),
        .handle_valid   (handle_valid),
        .handle         (handle),
        .free_handles   (free_handles),
        .handle_take    (handle_take),
        .handle_take_id (handle_take_id),
        .handle_free    (handle_free),
        .handle_free_id (handle_free_id)
    );

    // SEQUENCER

    mle_sched #(
        .SLOTS (SLOTS),
        .TURN  (TURN)
    ) u_sched (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .batch_count      (batch_count),
        .batch_bound      (batch_bound),
        .batch_count_next (batch_count_next),
        .launch           (launch),
        .tail_odd         ({tail_o[0], tail_p[0]}),
        .rows_p           (rows_p),
        .rows_o           (rows_o),
        .written_rows     (written_rows),
        .list_done        ({4{list_done}} & (4'd1 << done_tag)),
        .list_start       (list_start),
        .list_owned       (list_owned),
        .list_eol_read    (list_eol_read),
        .list_ended       (list_ended),
        .overflow_reading (overflow_reading),
        .reading_parity   (reading_parity),
        .direct_request   (direct_request),
        .direct_list      (direct_list),
        .direct_grant     (direct_grant),
        .direct_written   (direct_written),
        .queued_valid     (queued_valid),
        .queued_parity    (queued_parity),
        .queued_list      (queued_list),
        .credit_return    (credit_return),
        .read_valid       (read_valid),
        .read_row         (read_row),
        .read_ctrl        (read_ctrl),
        .idle             (sched_idle)
    );

    // LIST READ

    mle_list_rd u_list_rd (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .read_valid  (read_valid),
        .read_row    (read_row),
        .read_ctrl   (read_ctrl),
        .ram_rd_en   (list_rd_en),
        .ram_rd_addr (list_rd_addr),
        .ram_rd_data (list_rd_data),
        .sin_ctrl    (stream_ctrl_in),
        .sin_ent0    (stream_ent0_in),
        .sin_ent1    (stream_ent1_in)
    );

    // TILES

    mle_tile #(
        .SLOTS (SLOTS)
    ) u_tile0 (
        .clk        (clk),
        .rst_n      (tile_reset_n[0]),
        .sin_ctrl   (stream_ctrl_in),
        .sin_ent0   (stream_ent0_in),
        .sin_ent1   (stream_ent1_in),
        .sout_ctrl  (tile_ctrl[0]),
        .sout_ent0  (tile_ent0[0]),
        .sout_ent1  (tile_ent1[0]),
        .hld_valid  (hld_valid[0]),
        .hld_slot   (hld_slot[2:0]),
        .hld_hdr    (hld_hdr[127:0]),
        .tres_valid (tres_valid[0]),
        .tres_data  (tres_data[42:0]),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (tile_scan_out[0])
    );

    mle_tile #(
        .SLOTS (SLOTS)
    ) u_tile1 (
        .clk        (clk),
        .rst_n      (tile_reset_n[1]),
        .sin_ctrl   (tile_ctrl[0]),
        .sin_ent0   (tile_ent0[0]),
        .sin_ent1   (tile_ent1[0]),
        .sout_ctrl  (tile_ctrl[1]),
        .sout_ent0  (tile_ent0[1]),
        .sout_ent1  (tile_ent1[1]),
        .hld_valid  (hld_valid[1]),
        .hld_slot   (hld_slot[5:3]),
        .hld_hdr    (hld_hdr[255:128]),
        .tres_valid (tres_valid[1]),
        .tres_data  (tres_data[85:43]),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (tile_scan_out[1])
    );

    mle_tile #(
        .SLOTS (SLOTS)
    ) u_tile2 (
        .clk        (clk),
        .rst_n      (tile_reset_n[2]),
        .sin_ctrl   (tile_ctrl[1]),
        .sin_ent0   (tile_ent0[1]),
        .sin_ent1   (tile_ent1[1]),
        .sout_ctrl  (tile_ctrl[2]),
        .sout_ent0  (tile_ent0[2]),
        .sout_ent1  (tile_ent1[2]),
        .hld_valid  (hld_valid[2]),
        .hld_slot   (hld_slot[8:6]),
        .hld_hdr    (hld_hdr[383:256]),
        .tres_valid (tres_valid[2]),
        .tres_data  (tres_data[128:86]),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (tile_scan_out[2])
    );

    mle_tile #(
        .SLOTS (SLOTS)
    ) u_tile3 (
        .clk        (clk),
        .rst_n      (tile_reset_n[3]),
        .sin_ctrl   (tile_ctrl[2]),
        .sin_ent0   (tile_ent0[2]),
        .sin_ent1   (tile_ent1[2]),
        .sout_ctrl  (tile_ctrl[3]),
        .sout_ent0  (tile_ent0[3]),
        .sout_ent1  (tile_ent1[3]),
        .hld_valid  (hld_valid[3]),
        .hld_slot   (hld_slot[11:9]),
        .hld_hdr    (hld_hdr[511:384]),
        .tres_valid (tres_valid[3]),
        .tres_data  (tres_data[171:129]),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (tile_scan_out[3])
    );

    mle_tile #(
        .SLOTS (SLOTS)
    ) u_tile4 (
        .clk        (clk),
        .rst_n      (tile_reset_n[4]),
        .sin_ctrl   (turn_ctrl),
        .sin_ent0   (turn_ent0),
        .sin_ent1   (turn_ent1),
        .sout_ctrl  (tile_ctrl[4]),
        .sout_ent0  (tile_ent0[4]),
        .sout_ent1  (tile_ent1[4]),
        .hld_valid  (hld_valid[4]),
        .hld_slot   (hld_slot[11:9]),
        .hld_hdr    (hld_hdr[511:384]),
        .tres_valid (tres_valid[4]),
        .tres_data  (tres_data[214:172]),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (tile_scan_out[4])
    );

    mle_tile #(
        .SLOTS (SLOTS)
    ) u_tile5 (
        .clk        (clk),
        .rst_n      (tile_reset_n[5]),
        .sin_ctrl   (tile_ctrl[4]),
        .sin_ent0   (tile_ent0[4]),
        .sin_ent1   (tile_ent1[4]),
        .sout_ctrl  (tile_ctrl[5]),
        .sout_ent0  (tile_ent0[5]),
        .sout_ent1  (tile_ent1[5]),
        .hld_valid  (hld_valid[5]),
        .hld_slot   (hld_slot[8:6]),
        .hld_hdr    (hld_hdr[383:256]),
        .tres_valid (tres_valid[5]),
        .tres_data  (tres_data[257:215]),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (tile_scan_out[5])
    );

    mle_tile #(
        .SLOTS (SLOTS)
    ) u_tile6 (
        .clk        (clk),
        .rst_n      (tile_reset_n[6]),
        .sin_ctrl   (tile_ctrl[5]),
        .sin_ent0   (tile_ent0[5]),
        .sin_ent1   (tile_ent1[5]),
        .sout_ctrl  (tile_ctrl[6]),
        .sout_ent0  (tile_ent0[6]),
        .sout_ent1  (tile_ent1[6]),
        .hld_valid  (hld_valid[6]),
        .hld_slot   (hld_slot[5:3]),
        .hld_hdr    (hld_hdr[255:128]),
        .tres_valid (tres_valid[6]),
        .tres_data  (tres_data[300:258]),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (tile_scan_out[6])
    );

    mle_tile #(
        .SLOTS (SLOTS)
    ) u_tile7 (
        .clk        (clk),
        .rst_n      (tile_reset_n[7]),
        .sin_ctrl   (tile_ctrl[6]),
        .sin_ent0   (tile_ent0[6]),
        .sin_ent1   (tile_ent1[6]),
        .sout_ctrl  (tile_ctrl[7]),
        .sout_ent0  (tile_ent0[7]),
        .sout_ent1  (tile_ent1[7]),
        .hld_valid  (hld_valid[7]),
        .hld_slot   (hld_slot[2:0]),
        .hld_hdr    (hld_hdr[127:0]),
        .tres_valid (tres_valid[7]),
        .tres_data  (tres_data[343:301]),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (tile_scan_out[7])
    );
    // STREAM TURN

    mle_turn u_turn (
        .clk      (clk),
        .rst_n    (east_reset_n),
        .in_ctrl  (tile_ctrl[3]),
        .in_ent0  (tile_ent0[3]),
        .in_ent1  (tile_ent1[3]),
        .out_ctrl (turn_ctrl),
        .out_ent0 (turn_ent0),
        .out_ent1 (turn_ent1)
    );

    // WRITE-BACK

    mle_writeback u_writeback (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .row_ctrl       (tile_ctrl[7]),
        .row_ent0       (tile_ent0[7]),
        .row_ent1       (tile_ent1[7]),
        .list_start     (list_start),
        .segments_p     (segments_p),
        .segments_o     (segments_o),
        .free_segments  (free_segments),
        .written_rows   (written_rows),
        .list_done      (list_done),
        .done_tag       (done_tag),
        .done_tail      (done_tail),
        .done_segments  (done_segments),
        .append_queued  (queued_valid),
        .append_parity  (queued_parity),
        .append_list    (queued_list),
        .append_entry   (append_entry),
        .append_written (append_written),
        .append_refused (append_refused),
        .direct_valid   (direct_valid),
        .direct_half    (direct_half),
        .direct_row     (direct_row),
        .direct_written (direct_written),
        .ram_wr_en0     (list_wr_en0),
        .ram_wr_addr0   (list_wr_addr0),
        .ram_wr_data0   (list_wr_data0),
        .ram_wr_en1     (list_wr_en1),
        .ram_wr_addr1   (list_wr_addr1),
        .ram_wr_data1   (list_wr_data1),
        .idle           (writeback_idle)
    );

    // COMMANDS

    mle_command u_command (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .cmd_valid      (cmd_valid),
        .cmd_op         (cmd_op),
        .cmd_list       (cmd_list),
        .cmd_entry      (cmd_entry),
        .cmd_buffer     (cmd_buffer),
        .cmd_done       (cmd_done),
        .cmd_code       (cmd_code),
        .cmd_handle     (cmd_handle),
        .cmd_counts     (cmd_counts),
        .cmd_free       (cmd_free),
        .mbist_busy     (mbist_busy),
        .tail_p         (tail_p),
        .tail_o         (tail_o),
        .free_segments  (free_segments),
        .handle_valid   (handle_valid),
        .handle         (handle),
        .free_handles   (free_handles),
        .handle_take    (handle_take),
        .handle_take_id (handle_take_id),
        .list_owned     (list_owned),
        .list_eol_read  (list_eol_read),
        .list_ended     (list_ended),
        .overflow_reading (overflow_reading),
        .reading_parity (reading_parity),
        .direct_request (direct_request),
        .direct_list    (direct_list),
        .direct_grant   (direct_grant),
        .direct_valid   (direct_valid),
        .direct_half    (direct_half),
        .direct_row     (direct_row),
        .direct_written (direct_written),
        .queued_valid   (queued_valid),
        .queued_parity  (queued_parity),
        .queued_list    (queued_list),
        .append_entry   (append_entry),
        .append_written (append_written),
        .append_refused (append_refused),
        .buffer_write   (buffer_write),
        .buffer_handle  (buffer_handle),
        .buffer_data    (buffer_data),
        .buffer_ack     (buffer_ack),
        .idle           (command_idle)
    );

    // RESULTS

    mle_result #(
        .SLOTS (SLOTS)
    ) u_result (
        .clk            (clk),
        .rst_n          (east_reset_n),
        .core_rst_n     (result_rst_n_sync),
        .tres_valid     (tres_valid),
        .tres_data      (tres_data),
        .buffer_write   (buffer_write),
        .buffer_handle  (buffer_handle),
        .buffer_data    (buffer_data),
        .buffer_ack     (buffer_ack),
        .handle_free    (handle_free),
        .handle_free_id (handle_free_id),
        .credit_return  (credit_return),
        .ram_en         (buffer_en),
        .ram_we         (buffer_we),
        .ram_addr       (buffer_addr),
        .ram_wr_data    (buffer_wr_data),
        .ram_rd_data    (buffer_rd_data),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .idle           (result_idle)
    );

    // ENGINE IDLE

    always @(posedge clk) begin
        if (!core_reset_n) begin
            engine_idle <= 1'b0;
        end else begin
            engine_idle <= intake_idle & sched_idle & writeback_idle & result_idle & command_idle;
        end
    end

    // MACROS

    mle_ram_1r1w_128x64 u_list_ram0 (
        .clk          (clk),
        .rd_en        (list_rd_en),
        .rd_addr      (list_rd_addr),
        .rd_data      (list_rd_data[63:0]),
        .wr_en        (list_wr_en0),
        .wr_addr      (list_wr_addr0),
        .wr_data      (list_wr_data0[63:0]),
        .bist_sel     (mbist_active),
        .bist_rd_en   (bist_list_rd_en),
        .bist_rd_addr (bist_list_rd_addr),
        .bist_wr_en   (bist_list_wr_en),
        .bist_wr_addr (bist_list_wr_addr),
        .bist_wr_data (bist_list_wr_data)
    );

    mle_ram_1r1w_128x64 u_list_ram1 (
        .clk          (clk),
        .rd_en        (list_rd_en),
        .rd_addr      (list_rd_addr),
        .rd_data      (list_rd_data[127:64]),
        .wr_en        (list_wr_en0),
        .wr_addr      (list_wr_addr0),
        .wr_data      (list_wr_data0[127:64]),
        .bist_sel     (mbist_active),
        .bist_rd_en   (bist_list_rd_en),
        .bist_rd_addr (bist_list_rd_addr),
        .bist_wr_en   (bist_list_wr_en),
        .bist_wr_addr (bist_list_wr_addr),
        .bist_wr_data (bist_list_wr_data)
    );

    mle_ram_1r1w_128x64 u_list_ram2 (
        .clk          (clk),
        .rd_en        (list_rd_en),
        .rd_addr      (list_rd_addr),
        .rd_data      (list_rd_data[191:128]),
        .wr_en        (list_wr_en0),
        .wr_addr      (list_wr_addr0),
        .wr_data      (list_wr_data0[191:128]),
        .bist_sel     (mbist_active),
        .bist_rd_en   (bist_list_rd_en),
        .bist_rd_addr (bist_list_rd_addr),
        .bist_wr_en   (bist_list_wr_en),
        .bist_wr_addr (bist_list_wr_addr),
        .bist_wr_data (bist_list_wr_data)
    );

    mle_ram_1r1w_128x64 u_list_ram3 (
        .clk          (clk),
        .rd_en        (list_rd_en),
        .rd_addr      (list_rd_addr),
        .rd_data      (list_rd_data[255:192]),
        .wr_en        (list_wr_en0),
        .wr_addr      (list_wr_addr0),
        .wr_data      (list_wr_data0[255:192]),
        .bist_sel     (mbist_active),
        .bist_rd_en   (bist_list_rd_en),
        .bist_rd_addr (bist_list_rd_addr),
        .bist_wr_en   (bist_list_wr_en),
        .bist_wr_addr (bist_list_wr_addr),
        .bist_wr_data (bist_list_wr_data)
    );

    mle_ram_1r1w_128x64 u_list_ram4 (
        .clk          (clk),
        .rd_en        (list_rd_en),
        .rd_addr      (list_rd_addr),
        .rd_data      (list_rd_data[319:256]),
        .wr_en        (list_wr_en1),
        .wr_addr      (list_wr_addr1),
        .wr_data      (list_wr_data1[63:0]),
        .bist_sel     (mbist_active),
        .bist_rd_en   (bist_list_rd_en),
        .bist_rd_addr (bist_list_rd_addr),
        .bist_wr_en   (bist_list_wr_en),
        .bist_wr_addr (bist_list_wr_addr),
        .bist_wr_data (bist_list_wr_data)
    );

    mle_ram_1r1w_128x64 u_list_ram5 (
        .clk          (clk),
        .rd_en        (list_rd_en),
        .rd_addr      (list_rd_addr),
        .rd_data      (list_rd_data[383:320]),
        .wr_en        (list_wr_en1),
        .wr_addr      (list_wr_addr1),
        .wr_data      (list_wr_data1[127:64]),
        .bist_sel     (mbist_active),
        .bist_rd_en   (bist_list_rd_en),
        .bist_rd_addr (bist_list_rd_addr),
        .bist_wr_en   (bist_list_wr_en),
        .bist_wr_addr (bist_list_wr_addr),
        .bist_wr_data (bist_list_wr_data)
    );

    mle_ram_1r1w_128x64 u_list_ram6 (
        .clk          (clk),
        .rd_en        (list_rd_en),
        .rd_addr      (list_rd_addr),
        .rd_data      (list_rd_data[447:384]),
        .wr_en        (list_wr_en1),
        .wr_addr      (list_wr_addr1),
        .wr_data      (list_wr_data1[191:128]),
        .bist_sel     (mbist_active),
        .bist_rd_en   (bist_list_rd_en),
        .bist_rd_addr (bist_list_rd_addr),
        .bist_wr_en   (bist_list_wr_en),
        .bist_wr_addr (bist_list_wr_addr),
        .bist_wr_data (bist_list_wr_data)
    );

    mle_ram_1r1w_128x64 u_list_ram7 (
        .clk          (clk),
        .rd_en        (list_rd_en),
        .rd_addr      (list_rd_addr),
        .rd_data      (list_rd_data[511:448]),
        .wr_en        (list_wr_en1),
        .wr_addr      (list_wr_addr1),
        .wr_data      (list_wr_data1[255:192]),
        .bist_sel     (mbist_active),
        .bist_rd_en   (bist_list_rd_en),
        .bist_rd_addr (bist_list_rd_addr),
        .bist_wr_en   (bist_list_wr_en),
        .bist_wr_addr (bist_list_wr_addr),
        .bist_wr_data (bist_list_wr_data)
    );

    // The buffer macro sits at the east end, about 600 um from the MBIST
    // controller, so its test port is registered once each way. The read
    // word is registered beside the macro and then reduced to two flags, so
    // only two bits cross the die. They reach the controller three cycles
    // later than the read data of the list macros.
    reg        buffer_test_sel;
    reg        buffer_test_en;
    reg        buffer_test_we;
    reg [7:0]  buffer_test_addr;
    reg [63:0] buffer_test_wr_data;
    reg [63:0] buffer_test_word;
    reg        buffer_test_zero;
    reg        buffer_test_ones;

    always @(posedge clk) begin
        if (!east_reset_n) begin
            buffer_test_sel <= 1'b0;
            buffer_test_en <= 1'b0;
            buffer_test_we <= 1'b0;
        end else begin
            buffer_test_sel <= mbist_active;
            buffer_test_en <= bist_buffer_en;
            buffer_test_we <= bist_buffer_we;
        end
    end

    always @(posedge clk) begin
        buffer_test_addr <= bist_buffer_addr;
        buffer_test_wr_data <= bist_buffer_wr_data;
        buffer_test_word <= buffer_rd_data;
        buffer_test_zero <= ~|buffer_test_word;
        buffer_test_ones <= &buffer_test_word;
    end

    mle_ram_1p_256x64 u_buffer_ram (
        .clk          (clk),
        .en           (buffer_en),
        .we           (buffer_we),
        .addr         (buffer_addr),
        .wr_data      (buffer_wr_data),
        .rd_data      (buffer_rd_data),
        .bist_sel     (buffer_test_sel),
        .bist_en      (buffer_test_en),
        .bist_we      (buffer_test_we),
        .bist_addr    (buffer_test_addr),
        .bist_wr_data (buffer_test_wr_data)
    );

    // MBIST

    mle_mbist u_mbist (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .start         (mbist_start_c | mbist_start_t),
        .engine_idle   (engine_idle),
        .busy          (mbist_busy),
        .active        (mbist_active),
        .done          (mbist_done),
        .fail          (mbist_fail),
        .fail_mask     (mbist_fail_mask),
        .list_rd_en    (bist_list_rd_en),
        .list_rd_addr  (bist_list_rd_addr),
        .list_wr_en    (bist_list_wr_en),
        .list_wr_addr  (bist_list_wr_addr),
        .list_wr_data  (bist_list_wr_data),
        .list_rd_data  (list_rd_data),
        .buf_en        (bist_buffer_en),
        .buf_we        (bist_buffer_we),
        .buf_addr      (bist_buffer_addr),
        .buf_wr_data   (bist_buffer_wr_data),
        .buf_rd_zero   (buffer_test_zero),
        .buf_rd_ones   (buffer_test_ones)
    );

    // REGISTER PORT

    mle_ahb u_ahb (
        .hclk            (hclk),
        .hrst_n          (hrst_n),
        .core_rst_h_n    (core_rst_h_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_hrdata      (ahb_hrdata),
        .clk             (clk),
        .core_rst_c_n    (core_reset_n),
        .cmd_valid       (cmd_valid),
        .cmd_op          (cmd_op),
        .cmd_list        (cmd_list),
        .cmd_entry       (cmd_entry),
        .cmd_buffer      (cmd_buffer),
        .cmd_done        (cmd_done),
        .cmd_code        (cmd_code),
        .cmd_handle      (cmd_handle),
        .cmd_counts      (cmd_counts),
        .cmd_free        (cmd_free),
        .mbist_start_c   (mbist_start_c),
        .mbist_busy      (mbist_busy),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail),
        .mbist_fail_mask (mbist_fail_mask)
    );

    // TAP

    mle_tap u_tap (
        .tck             (tck),
        .trst_n          (trst_n),
        .tap_tdi         (tap_tdi),
        .tap_tms         (tap_tms),
        .tap_tdo         (tap_tdo),
        .clk             (clk),
        .core_rst_c_n    (core_reset_n),
        .mbist_start_t   (mbist_start_t),
        .mbist_busy      (mbist_busy),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail),
        .mbist_fail_mask (mbist_fail_mask)
    );

    // SCAN

    // Chains are stitched after synthesis.
    assign scan_out = 16'd0;

endmodule
