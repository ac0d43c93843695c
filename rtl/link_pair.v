// Link pairing and retry-window timers

module link_pair (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        scan_en,
    input  wire        arm,
    input  wire [17:0] retry_window,
    output reg         cfg_arm,
    input  wire        a_ack_out_valid,
    input  wire        a_ack_out_nak,
    input  wire [2:0]  a_ack_out_lane,
    input  wire [11:0] a_ack_out_seq,
    input  wire [17:0] a_ack_out_time,
    input  wire [17:0] a_ack_out_end_time,
    output wire        a_ack_in_valid,
    output wire        a_ack_in_nak,
    output wire [2:0]  a_ack_in_lane,
    output wire [11:0] a_ack_in_seq,
    output wire [17:0] a_ack_in_end_time,
    input  wire        a_evt_replay_valid,
    input  wire [2:0]  a_evt_replay_lane,
    input  wire [11:0] a_evt_replay_seq,
    input  wire [17:0] a_evt_replay_time,
    input  wire [17:0] a_evt_progress_time,
    input  wire        a_evt_armed,
    input  wire        b_ack_out_valid,
    input  wire        b_ack_out_nak,
    input  wire [2:0]  b_ack_out_lane,
    input  wire [11:0] b_ack_out_seq,
    input  wire [17:0] b_ack_out_time,
    input  wire [17:0] b_ack_out_end_time,
    output wire        b_ack_in_valid,
    output wire        b_ack_in_nak,
    output wire [2:0]  b_ack_in_lane,
    output wire [11:0] b_ack_in_seq,
    output wire [17:0] b_ack_in_end_time,
    input  wire        b_evt_replay_valid,
    input  wire [2:0]  b_evt_replay_lane,
    input  wire [11:0] b_evt_replay_seq,
    input  wire [17:0] b_evt_replay_time,
    input  wire [17:0] b_evt_progress_time,
    input  wire        b_evt_armed,
    output reg  [1:0]  armed,
    output reg  [2:0]  late_count,
    output reg  [1:0]  timely_count,
    output reg         late_pulse
);

    // Port registers beside the two partitions
    reg        a_route_valid;
    reg        a_route_nak;
    reg [2:0]  a_route_lane;
    reg [11:0] a_route_seq;
    reg [17:0] a_route_time;
    reg [17:0] a_route_end_time;
    reg        b_route_valid;
    reg        b_route_nak;
    reg [2:0]  b_route_lane;
    reg [11:0] b_route_seq;
    reg [17:0] b_route_time;
    reg [17:0] b_route_end_time;
    reg        a_replay_valid;
    reg [2:0]  a_replay_lane;
    reg [11:0] a_replay_seq;
    reg [17:0] a_replay_time;
    reg        b_replay_valid;
    reg [2:0]  b_replay_lane;
    reg [11:0] b_replay_seq;
    reg [17:0] b_replay_time;
    reg [17:0] a_progress;
    reg [17:0] b_progress;
    reg [1:0]  armed_before;
    reg [17:0] window;

    wire [17:0] time_now;

    time_base u_time_base (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .time_now     (time_now)
    );

    // Keep the start-beat times of the link's arm changes, each for two to
    // the 17 cycles, newest first. armed_change comes two cycles after the
    // start beat, and the partitions count time from the same reset as
    // time_now. A kept change is needed while a running stale timer is
    // judged against it, and while it is the first change after a line's
    // latest beat, since NAKs of that line from before it may still come. A
    // new change drops the oldest of the three older changes that is not
    // needed, or the oldest if all are.
    localparam HISTORY = 4;

    wire        armed_change = armed != armed_before;
    wire [17:0] change_now = time_now - 18'd2;
    reg  [17:0] change_time [0:HISTORY-1];
    reg  [HISTORY-1:0] change_recent;
    wire [HISTORY-1:0] change_old;
    wire [HISTORY-1:0] referenced [0:1];
    wire [HISTORY-1:0] needed;
    reg  [HISTORY-1:0] anchor_a;
    reg  [HISTORY-1:0] anchor_b;
    reg  [1:0]  drop_index;
    wire [HISTORY-1:0] shift;

    // Clock the history while a change comes in or a kept one is recent
    wire        history_clk;

    clock_gate u_history_gate (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .enable      (armed_change || change_recent != {HISTORY{1'b0}}),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    assign needed = change_recent & (referenced[0] | referenced[1] | anchor_a | anchor_b);

    integer slot;

    always @(*) begin
        drop_index = 2'd3;
        for (slot = 1; slot < HISTORY; slot = slot + 1)
            if (!needed[slot])
                drop_index = slot[1:0];
    end

    // Each line's mark lies on its route register between replies; a reply
    // there counts as a beat. The first change after a line's latest beat
    // is that line's anchor.
    wire [17:0] a_mark_offset = a_route_end_time - change_time[0];
    wire [17:0] b_mark_offset = b_route_end_time - change_time[0];
    wire        a_beat_since = a_route_valid || !change_recent[0] || !a_mark_offset[17];
    wire        b_beat_since = b_route_valid || !change_recent[0] || !b_mark_offset[17];

    genvar h;

    for (h = 0; h < HISTORY; h = h + 1) begin : g_history
        wire [17:0] age = time_now - change_time[h];

        assign change_old[h] = age[17];
        assign shift[h] = armed_change && h <= drop_index;

        if (h == 0) begin : g_newest
            always @(posedge history_clk) begin
                if (!core_reset_n) begin
                    change_recent[h] <= 1'b0;
                end else if (shift[h]) begin
                    change_recent[h] <= 1'b1;
                end else begin
                    change_recent[h] <= change_recent[h] && !change_old[h];
                end
            end

            always @(posedge history_clk) begin
                if (shift[h])
                    change_time[h] <= change_now;
            end
        end else begin : g_older
            always @(posedge history_clk) begin
                if (!core_reset_n) begin
                    change_recent[h] <= 1'b0;
                end else if (shift[h]) begin
                    change_recent[h] <= change_recent[h - 1] && !change_old[h - 1];
                end else begin
                    change_recent[h] <= change_recent[h] && !change_old[h];
                end
            end

            always @(posedge history_clk) begin
                if (shift[h])
                    change_time[h] <= change_time[h - 1];
            end
        end
    end

    // Move the anchors with their changes
    for (h = 0; h < HISTORY; h = h + 1) begin : g_anchor
        always @(posedge history_clk) begin
            if (!core_reset_n) begin
                anchor_a[h] <= 1'b0;
                anchor_b[h] <= 1'b0;
            end else if (armed_change) begin
                if (h == 0) begin
                    anchor_a[h] <= a_beat_since;
                    anchor_b[h] <= b_beat_since;
                end else begin
                    anchor_a[h] <= !a_beat_since && (shift[h] ? anchor_a[(h + HISTORY - 1) % HISTORY] : anchor_a[h]);
                    anchor_b[h] <= !b_beat_since && (shift[h] ? anchor_b[(h + HISTORY - 1) % HISTORY] : anchor_b[h]);
                end
            end
        end
    end

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            cfg_arm <= 1'b0;
            a_route_valid <= 1'b0;
            b_route_valid <= 1'b0;
            a_replay_valid <= 1'b0;
            b_replay_valid <= 1'b0;
            armed <= 2'b00;
            armed_before <= 2'b00;
        end else begin
            cfg_arm <= arm;
            a_route_valid <= a_ack_out_valid;
            b_route_valid <= b_ack_out_valid;
            a_replay_valid <= a_evt_replay_valid;
            b_replay_valid <= b_evt_replay_valid;
            armed <= {b_evt_armed, a_evt_armed};
            armed_before <= armed;
        end
    end

    always @(posedge core_clk) begin
        if (a_ack_out_valid) begin
            a_route_nak <= a_ack_out_nak;
            a_route_lane <= a_ack_out_lane;
            a_route_seq <= a_ack_out_seq;
            a_route_time <= a_ack_out_time;
        end
        if (b_ack_out_valid) begin
            b_route_nak <= b_ack_out_nak;
            b_route_lane <= b_ack_out_lane;
            b_route_seq <= b_ack_out_seq;
            b_route_time <= b_ack_out_time;
        end
        if (a_evt_replay_valid) begin
            a_replay_lane <= a_evt_replay_lane;
            a_replay_seq <= a_evt_replay_seq;
            a_replay_time <= a_evt_replay_time;
        end
        if (b_evt_replay_valid) begin
            b_replay_lane <= b_evt_replay_lane;
            b_replay_seq <= b_evt_replay_seq;
            b_replay_time <= b_evt_replay_time;
        end
    end

    // The end time also carries each partition's line mark between replies,
    // which moves only while that partition is armed and in the cycle after
    wire a_end_load = a_ack_out_valid || a_evt_armed || armed[0];
    wire b_end_load = b_ack_out_valid || b_evt_armed || armed[1];

    always @(posedge core_clk) begin
        if (a_end_load)
            a_route_end_time <= a_ack_out_end_time;
        if (b_end_load)
            b_route_end_time <= b_ack_out_end_time;
    end

    // Route each ACK and NAK to the opposite partition through its port register
    assign b_ack_in_valid = a_route_valid;
    assign b_ack_in_nak = a_route_nak;
    assign b_ack_in_lane = a_route_lane;
    assign b_ack_in_seq = a_route_seq;
    assign b_ack_in_end_time = a_route_end_time;
    assign a_ack_in_valid = b_route_valid;
    assign a_ack_in_nak = b_route_nak;
    assign a_ack_in_lane = b_route_lane;
    assign a_ack_in_seq = b_route_seq;
    assign a_ack_in_end_time = b_route_end_time;

    // Clock the timers while a partition is armed, a timer runs or an event comes in
    wire [1:0] timer_busy;
    wire [3:0] late;
    wire [1:0] timely;
    wire       event_in = a_route_valid || b_route_valid || a_replay_valid || b_replay_valid;
    wire       timer_enable = armed != 2'b00 || armed_before != 2'b00 || event_in || timer_busy != 2'b00;
    wire       timer_clk;

    clock_gate u_timer_gate (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .enable      (timer_enable),
        .test_enable (scan_en),
        .gated_clk   (timer_clk)
    );

    // Progress and window are read only by the timers
    always @(posedge timer_clk) begin
        a_progress <= a_evt_progress_time;
        b_progress <= b_evt_progress_time;
        window <= retry_window;
    end

    genvar d;

    for (d = 0; d < 2; d = d + 1) begin : g_direction
        wire        nak_valid;
        wire [2:0]  nak_lane;
        wire [11:0] nak_seq;
        wire [17:0] nak_arrival;
        wire        replay_valid;
        wire [2:0]  replay_lane;
        wire [11:0] replay_seq;
        wire [17:0] replay_arrival;
        wire [17:0] progress;

        // Direction 0 is partition a's traffic, named by the NAKs that b parses
        if (d == 0) begin : g_a
            assign nak_valid = b_route_valid && b_route_nak;
            assign nak_lane = b_route_lane;
            assign nak_seq = b_route_seq;
            assign nak_arrival = b_route_time;
            assign replay_valid = a_replay_valid;
            assign replay_lane = a_replay_lane;
            assign replay_seq = a_replay_seq;
            assign replay_arrival = a_replay_time;
            assign progress = a_progress;
        end else begin : g_b
            assign nak_valid = a_route_valid && a_route_nak;
            assign nak_lane = a_route_lane;
            assign nak_seq = a_route_seq;
            assign nak_arrival = a_route_time;
            assign replay_valid = b_replay_valid;
            assign replay_lane = b_replay_lane;
            assign replay_seq = b_replay_seq;
            assign replay_arrival = b_replay_time;
            assign progress = b_progress;
        end

        // Order the NAK against the kept changes, and a replay against the
        // last one
        wire [HISTORY-1:0] nak_before_change;
        wire [17:0] replay_offset = replay_arrival - change_time[0];
        wire        replay_before_change = change_recent[0] && replay_offset[17];

        for (h = 0; h < HISTORY; h = h + 1) begin : g_order
            wire [17:0] nak_offset = nak_arrival - change_time[h];

            assign nak_before_change[h] = change_recent[h] && nak_offset[17];
        end

        // A timer whose NAK arrived before an arm change is stale: the first
        // change after the NAK's arrival cleared it, and the timer keeps that
        // change's place in the history as its clear time. Later changes move
        // the place, and the change stays while the timer runs. A NAK that
        // arrived before every kept change takes the oldest, which is its
        // line's anchor unless four changes are needed at once.
        wire        nak_stale = nak_before_change[0];
        reg  [1:0]  nak_index;

        integer k;

        always @(*) begin
            nak_index = 2'd0;
            for (k = 1; k < HISTORY; k = k + 1)
                if (nak_before_change[k])
                    nak_index = k[1:0];
        end

        // A change in the same cycle moves the kept places up to the dropped one
        wire        nak_lost = armed_change && nak_stale && nak_index == drop_index;
        wire        nak_taken = nak_valid && !nak_lost;
        wire [1:0]  nak_index_in = !armed_change ? nak_index :
                                   !nak_stale ? 2'd0 :
                                   nak_index < drop_index ? nak_index + 2'd1 : nak_index;

        reg  [7:0]  running;
        reg  [7:0]  stale;
        reg  [11:0] expected_seq [0:7];
        reg  [17:0] nak_time [0:7];
        reg  [1:0]  clear_index [0:7];
        wire [7:0]  history_drop;
        wire [7:0]  replay_hit;
        wire [7:0]  start_mask = nak_taken ? 8'd1 << nak_lane : 8'd0;
        wire [7:0]  replay_select = replay_valid ? 8'd1 << replay_lane : 8'd0;

        // Touched lanes, a superset of the lanes that change this cycle
        wire [7:0]  touch = start_mask | replay_select;

        // A replay meets a stale timer only if it arrived before the timer's
        // clear time, and any other timer only if it arrived after the last
        // change
        wire [17:0] replay_clear_offset = replay_arrival - change_time[clear_index[replay_lane]];
        wire        replay_before_clear = replay_clear_offset[17];

        genvar v;

        for (v = 0; v < 8; v = v + 1) begin : g_lane
            assign replay_hit[v] = replay_select[v] && running[v] && expected_seq[v] == replay_seq
                                   && (stale[v] ? replay_before_clear : !replay_before_change);
        end

        wire        replay_match = replay_hit != 8'd0;

        // Scan one lane a cycle against the progress time and the age limit
        reg  [2:0]  scan_lane;
        reg         snap_valid;
        reg  [2:0]  snap_lane;
        reg  [17:0] snap_time;
        reg         diff_valid;
        reg  [2:0]  diff_lane;
        reg         passed;
        reg         expired;
        reg         diff_after;
        reg         fire_valid;
        reg         fire_silent;
        reg  [2:0]  fire_lane;

        // A stale timer fires only by progress from before its clear time, and
        // is dropped without a result once the progress has reached that time
        // or by age
        wire        diff_stale = stale[diff_lane];
        wire        diff_late = diff_stale ? passed && !diff_after : passed || expired;
        wire        diff_drop = diff_stale && (expired || diff_after);
        wire [7:0]  fire_select = fire_valid ? 8'd1 << fire_lane : 8'd0;

        // Take at most one result a cycle, a replay before the scan
        wire [7:0]  scan_hit = replay_valid ? 8'd0 : fire_select & running & ~touch;
        wire        scan_close = scan_hit != 8'd0 && !fire_silent;

        always @(posedge timer_clk) begin
            if (!core_reset_n)
                running <= 8'd0;
            else
                running <= start_mask | (running & ~replay_hit & ~scan_hit & ~history_drop);
        end

        // Mark a timer stale at the first arm change after its NAK arrived,
        // and keep that change's time
        integer lane;

        always @(posedge timer_clk) begin
            if (!core_reset_n)
                stale <= 8'd0;
            else
                stale <= (start_mask & {8{nak_stale}}) | (stale & ~start_mask) | {8{armed_change}};
        end

        always @(posedge timer_clk) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (start_mask[lane]) begin
                    expected_seq[lane] <= nak_seq + 12'd1;
                    nak_time[lane] <= nak_arrival;
                end
            end
        end

        always @(posedge timer_clk) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (start_mask[lane])
                    clear_index[lane] <= nak_index_in;
                else if (armed_change)
                    clear_index[lane] <= !stale[lane] ? 2'd0 :
                                         clear_index[lane] < drop_index ? clear_index[lane] + 2'd1 :
                                         clear_index[lane];
            end
        end

        // A stale timer is dropped with its change
        for (v = 0; v < 8; v = v + 1) begin : g_drop
            assign history_drop[v] = armed_change && stale[v] && clear_index[v] == drop_index;
        end

        for (h = 0; h < HISTORY; h = h + 1) begin : g_referenced
            wire [7:0] lanes_here;

            for (v = 0; v < 8; v = v + 1) begin : g_lane_here
                assign lanes_here[v] = running[v] && stale[v] && clear_index[v] == h;
            end

            assign referenced[d][h] = lanes_here != 8'd0;
        end

        // An arm change restarts the scan, since it may change the state of
        // the lanes in flight
        always @(posedge timer_clk) begin
            if (!core_reset_n) begin
                scan_lane <= 3'd0;
                snap_valid <= 1'b0;
                diff_valid <= 1'b0;
                fire_valid <= 1'b0;
            end else begin
                scan_lane <= scan_lane + 3'd1;
                snap_valid <= running[scan_lane] && !touch[scan_lane] && !armed_change;
                diff_valid <= snap_valid && !touch[snap_lane] && !armed_change;
                fire_valid <= diff_valid && !touch[diff_lane] && !armed_change && (diff_late || diff_drop);
            end
        end

        // A NAK half the time line old can no longer be ordered, so its timer fires
        wire [17:0] elapsed = progress - snap_time;
        wire [17:0] age = time_now - snap_time;
        wire [17:0] progress_clear_offset = progress - change_time[clear_index[snap_lane]];

        always @(posedge timer_clk) begin
            snap_lane <= scan_lane;
            snap_time <= nak_time[scan_lane];
            diff_lane <= snap_lane;
            passed <= !elapsed[17] && elapsed > window;
            expired <= age[17];
            diff_after <= !progress_clear_offset[17];
            fire_lane <= diff_lane;
            fire_silent <= !diff_late;
        end

        // A NAK that restarts a running timer first judges the old one against
        // the progress time, because the scan may not have reached it yet
        wire [7:0]  restart_hit = start_mask & running & ~replay_hit;
        wire [17:0] restart_clear_offset = progress - change_time[clear_index[nak_lane]];
        wire        restart = restart_hit != 8'd0;

        // Judge closed and restarted timers over two cycles
        reg         close_valid;
        reg         close_scan;
        reg  [17:0] close_delay;
        reg         judge_valid;
        reg         judge_scan;
        reg         judge_over;
        reg         restart_valid;
        reg         restart_dropped;
        reg  [17:0] restart_elapsed;
        reg         restart_judge_valid;
        reg         restart_over;

        always @(posedge timer_clk) begin
            if (!core_reset_n) begin
                close_valid <= 1'b0;
                judge_valid <= 1'b0;
                restart_valid <= 1'b0;
                restart_judge_valid <= 1'b0;
            end else begin
                close_valid <= replay_match || scan_close;
                judge_valid <= close_valid;
                restart_valid <= restart;
                restart_judge_valid <= restart_valid;
            end
        end

        always @(posedge timer_clk) begin
            close_scan <= scan_close;
            close_delay <= replay_arrival - nak_time[replay_lane];
            judge_scan <= close_scan;
            judge_over <= !close_delay[17] && close_delay > window;
            restart_dropped <= stale[nak_lane] && !restart_clear_offset[17];
            restart_elapsed <= progress - nak_time[nak_lane];
            restart_over <= !restart_elapsed[17] && restart_elapsed > window && !restart_dropped;
        end

        // A replay that arrived before its NAK counts as timely
        wire        replay_late = judge_valid && (judge_scan || judge_over);
        wire        restart_late = restart_judge_valid && restart_over;

        assign late[2 * d] = replay_late;
        assign late[2 * d + 1] = restart_late;
        assign timely[d] = judge_valid && !judge_scan && !judge_over;
        assign timer_busy[d] = running != 8'd0 || snap_valid || diff_valid || fire_valid || close_valid || judge_valid || restart_valid || restart_judge_valid;
    end

    // Register the results before the long run to the counters and the trigger combiner
    reg [3:0] late_bits;
    reg [1:0] timely_bits;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            late_bits <= 4'd0;
            timely_bits <= 2'd0;
        end else begin
            late_bits <= late;
            timely_bits <= timely;
        end
    end

    // Report the results of both directions
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            late_count <= 3'd0;
            timely_count <= 2'd0;
            late_pulse <= 1'b0;
        end else begin
            late_count <= {2'd0, late_bits[0]} + {2'd0, late_bits[1]} + {2'd0, late_bits[2]} + {2'd0, late_bits[3]};
            timely_count <= {timely_bits[0] && timely_bits[1], timely_bits[0] ^ timely_bits[1]};
            late_pulse <= late_bits != 4'd0;
        end
    end

endmodule
