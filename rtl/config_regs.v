// TAP user registers CONFIG, STATUS and MBIST, with their crossings between
// tck and clk_core. The three registers share one shift register on the tck
// side. CONFIG updates and MBIST starts cross into clk_core as toggles, while
// STATUS snapshots and MBIST results stay in held registers that tck reads
// once a flag synchronized into tck says they are settled.
module config_regs (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tdi,
    input  wire        capture_dr,
    input  wire        shift_dr,
    input  wire        update_dr,
    input  wire        update_ir,
    input  wire        select_config,
    input  wire        select_status,
    input  wire        select_mbist,
    output wire        user_tdo,
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        core_trst_n,
    output reg  [11:0] idle_timeout,
    input  wire        ring_full_drop,
    input  wire        fifo_drop,
    input  wire        late_hit,
    input  wire        sparse_slice,
    input  wire        slice_searched,
    input  wire [23:0] slice_cycles,
    input  wire        backlog_valid,
    input  wire [7:0]  backlog_interval,
    input  wire        latency_valid,
    input  wire [3:0]  latency,
    input  wire [7:0]  ring_occupancy,
    output reg         overflow_core,
    output reg         mbist_start,
    input  wire        mbist_busy,
    input  wire        mbist_done,
    input  wire [8:0]  mbist_fail
);

    localparam [11:0] IDLE_TIMEOUT_DEFAULT = 12'd64;

    // registers of both sides
    reg  [90:0] user_shift;
    reg  [11:0] config_tap;
    reg         config_toggle;
    reg         mbist_toggle;
    reg         status_toggle;
    reg  [89:0] snapshot;
    reg         status_done_toggle;
    wire        status_done_tck;
    wire [1:0]  mbist_flags_tck;
    wire        mbist_busy_tck = mbist_flags_tck[1];
    wire        mbist_done_tck = mbist_flags_tck[0];
    wire        select_user = select_config || select_status || select_mbist;

    // result flags into tck
    sync_2ff u_status_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (status_done_toggle),
        .q     (status_done_tck)
    );

    sync_2ff #(
        .WIDTH (2)
    ) u_mbist_flag_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     ({mbist_busy, mbist_done}),
        .q     (mbist_flags_tck)
    );

    // Held core data are captured only while their flag says they are
    // settled, and read as zeros otherwise.
    wire        status_valid = (status_done_tck == status_toggle);
    wire [90:0] status_capture = {status_valid ? snapshot : 90'd0, status_valid};
    wire [8:0]  mbist_result = mbist_done_tck ? mbist_fail : 9'd0;
    wire [11:0] mbist_capture = {mbist_busy_tck, mbist_result, (mbist_result != 9'd0), mbist_done_tck};

    // Shift register. CONFIG and MBIST use its low 12 bits, so TDI enters at
    // bit 11 for them and at bit 90 for STATUS.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            user_shift <= 91'd0;
        end else if (capture_dr && select_status) begin
            user_shift <= status_capture;
        end else if (capture_dr && select_config) begin
            user_shift[11:0] <= config_tap;
        end else if (capture_dr && select_mbist) begin
            user_shift[11:0] <= mbist_capture;
        end else if (shift_dr && select_user) begin
            user_shift[90:12] <= {tdi, user_shift[90:13]};
            user_shift[11] <= select_status ? user_shift[12] : tdi;
            user_shift[10:0] <= user_shift[11:1];
        end
    end

    assign user_tdo = user_shift[0];

    // updates on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            config_tap <= IDLE_TIMEOUT_DEFAULT;
            config_toggle <= 1'b0;
            mbist_toggle <= 1'b0;
        end else if (update_dr && select_config) begin
            config_tap <= user_shift[11:0];
            config_toggle <= !config_toggle;
        end else if (update_dr && select_mbist && user_shift[0]) begin
            mbist_toggle <= !mbist_toggle;
        end
    end

    // A snapshot is requested on leaving Update-IR with STATUS just loaded,
    // and on leaving Update-DR while STATUS is selected.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            status_toggle <= 1'b0;
        end else if ((update_ir || update_dr) && select_status) begin
            status_toggle <= !status_toggle;
        end
    end

    // Views of the two resets in clk_core. Each reset clears its own domain
    // at once, so a flop that the other reset leaves running must never
    // sample, in the cycle of an assertion, a value that the assertion
    // changes. The core side of the handshakes therefore has no reset of its
    // own: its synchronizers follow the TAP-side toggles, which trst_n clears,
    // and every request is gated by these two synchronized views, which
    // change only at clk_core edges.
    wire tap_up;
    wire core_up;

    sync_2ff #(
        .WIDTH (2)
    ) u_reset_view_sync (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     ({core_trst_n, core_rst_n}),
        .q     ({tap_up, core_up})
    );

    // requests into clk_core
    wire [2:0] toggles_core;

    sync_2ff #(
        .WIDTH (3)
    ) u_request_sync (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     ({config_toggle, status_toggle, mbist_toggle}),
        .q     (toggles_core)
    );

    // A request is a change between the last two of three samples of its
    // toggle. The extra sample makes a toggle that trst_n clears reach the
    // compare no sooner than the synchronized trst_n blocks it.
    reg [2:0] toggles_seen;
    reg [2:0] toggles_last;

    always @(posedge clk_core) begin
        toggles_seen <= toggles_core;
        toggles_last <= toggles_seen;
    end

    wire [2:0] request = toggles_seen ^ toggles_last;

    // The handshakes belong to trst_n, not to rst_n. While rst_n holds the
    // core, and in the cycles after it, core_running (and core_up) is low and
    // every request that arrives is passed over without being served, so no
    // old request is acted on after the core comes back.
    reg core_running;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
        end
    end

    wire status_take = request[1] && core_up && tap_up;
    wire mbist_request = request[0] && core_running && tap_up;

    // The core copy of CONFIG takes only a value on which two successive
    // clk_core samples of config_tap agree. config_tap is held for several
    // cycles before its toggle arrives, so an update gives two equal samples.
    // trst_n clears its bits at their own instants, within much less than a
    // period, so a sample taken among them differs from the sample before or
    // after it and is never loaded. The samples are taken in the cycle in
    // which the toggle's change leaves the synchronizer and in the next, and
    // at every edge while the core is held.
    wire config_arriving = toggles_core[2] ^ toggles_seen[2];
    wire config_request = request[2] || !core_running;
    reg  [11:0] config_sample;
    reg  [11:0] config_sample_last;
    reg         config_check;

    always @(posedge clk_core) begin
        if (config_arriving || config_request) begin
            config_sample <= config_tap;
            config_sample_last <= config_sample;
        end
        config_check <= config_request;
    end

    wire config_load = config_check && (config_sample == config_sample_last);

    // The core copy of CONFIG reloads while the core is held and at its
    // release, so that it equals the tck side even after an update that
    // arrived during rst_n, and loads the default while trst_n is seen.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            idle_timeout <= IDLE_TIMEOUT_DEFAULT;
        end else if (!tap_up) begin
            idle_timeout <= IDLE_TIMEOUT_DEFAULT;
        end else if (config_load) begin
            idle_timeout <= config_sample_last;
        end
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mbist_start <= 1'b0;
        end else begin
            mbist_start <= mbist_request;
        end
    end

    // Search monitors are registered on arrival, because they come from the
    // search channel and would otherwise reach the counters' carry chains
    // over the whole distance to the south band.
    reg       searched_event;
    reg [23:0] searched_cycles;
    reg       latency_event;
    reg [3:0] latency_value;
    reg       backlog_event;
    reg [7:0] backlog_value;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            searched_event <= 1'b0;
            searched_cycles <= 24'd0;
            latency_event <= 1'b0;
            latency_value <= 4'd0;
            backlog_event <= 1'b0;
            backlog_value <= 8'd0;
        end else begin
            searched_event <= slice_searched;
            searched_cycles <= slice_cycles;
            latency_event <= latency_valid;
            latency_value <= latency;
            backlog_event <= backlog_valid;
            backlog_value <= backlog_interval;
        end
    end

    // counters
    reg  [7:0]  ring_full_drops;
    reg  [7:0]  fifo_drops;
    reg  [7:0]  late_hits;
    reg  [7:0]  sparse_slices;
    reg  [15:0] slices_searched;
    reg  [23:0] search_cycles;
    reg  [3:0]  max_latency;
    reg  [4:0]  max_backlog_interval;
    wire [4:0]  backlog_limited = (backlog_value[7:5] != 3'd0) ? 5'd31 : backlog_value[4:0];

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ring_full_drops <= 8'd0;
            fifo_drops <= 8'd0;
            late_hits <= 8'd0;
            sparse_slices <= 8'd0;
        end else begin
            if (ring_full_drop && (ring_full_drops != 8'hFF)) begin
                ring_full_drops <= ring_full_drops + 8'd1;
            end
            if (fifo_drop && (fifo_drops != 8'hFF)) begin
                fifo_drops <= fifo_drops + 8'd1;
            end
            if (late_hit && (late_hits != 8'hFF)) begin
                late_hits <= late_hits + 8'd1;
            end
            if (sparse_slice && (sparse_slices != 8'hFF)) begin
                sparse_slices <= sparse_slices + 8'd1;
            end
        end
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slices_searched <= 16'd0;
            search_cycles <= 24'd0;
        end else if (searched_event) begin
            slices_searched <= slices_searched + 16'd1;
            search_cycles <= search_cycles + searched_cycles;
        end
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            max_latency <= 4'd0;
            max_backlog_interval <= 5'd0;
        end else begin
            if (latency_event && (latency_value > max_latency)) begin
                max_latency <= latency_value;
            end
            if (backlog_event && (backlog_limited > max_backlog_interval)) begin
                max_backlog_interval <= backlog_limited;
            end
        end
    end

    // overflow flag, cleared by a snapshot
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            overflow_core <= 1'b0;
        end else begin
            overflow_core <= ring_full_drop || fifo_drop || (overflow_core && !status_take);
        end
    end

    // Snapshot. It and its done toggle are reset by trst_n only, so a
    // snapshot taken before an rst_n stays readable. rst_n clears the
    // counters at once, so a snapshot taken as it asserts may hold a mix of
    // old and cleared bits: the done toggle moves three cycles after the
    // take, and only if core_up has stayed high, which it does not when
    // rst_n asserted before the take's edge. A take passed over so leaves
    // the request unanswered.
    reg [2:0] take_pending;
    reg       take_toggle;

    always @(posedge clk_core or negedge core_trst_n) begin
        if (!core_trst_n) begin
            snapshot <= 90'd0;
            take_toggle <= 1'b0;
        end else if (status_take) begin
            snapshot <= {ring_occupancy, max_backlog_interval, max_latency, search_cycles, slices_searched,
                         sparse_slices, late_hits, fifo_drops, ring_full_drops, overflow_core};
            take_toggle <= toggles_seen[1];
        end
    end

    always @(posedge clk_core or negedge core_trst_n) begin
        if (!core_trst_n) begin
            take_pending <= 3'd0;
            status_done_toggle <= 1'b0;
        end else begin
            take_pending <= {take_pending[1:0], status_take} & {3{core_up}};
            if (take_pending[2] && core_up) begin
                status_done_toggle <= take_toggle;
            end
        end
    end

endmodule
