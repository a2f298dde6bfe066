module mts_slice #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [6:0]   scan_in,
    output wire [6:0]   scan_out,
    input  wire [1:0]   slice_id,
    input  wire [3:0]   key_valid,
    input  wire [179:0] key_data,
    output wire [3:0]   res_valid,
    output wire [255:0] res_data,
    output wire [3:0]   credit,
    output wire         init_done,
    input  wire [47:0]  ring_in,
    output wire [47:0]  ring_out
);

    localparam SELECT = 3 * LANES + 1;

    wire rst;
    wire ring_rst;

    wire [3:0]   push;
    wire [3:0]   take;
    wire [3:0]   head_valid;
    wire [3:0]   second_valid;
    wire [127:0] head_key;
    wire [127:0] second_key;
    wire [11:0]  head_bank;
    wire [27:0]  head_row;
    wire [39:0]  head_session;
    wire [3:0]   head_drop;
    wire [23:0]  head_time;
    wire [3:0]   head_expired;
    wire [23:0]  second_time;
    wire [3:0]   second_expired;
    reg  [5:0]   entry_time;
    wire [5:0]   order;
    wire         conflict_end;

    wire [3:0]   group_valid;
    wire [3:0]   group_drop;
    wire         group_conflict;

    wire [LANES-1:0]        lane_valid;
    wire [LANES-1:0]        lane_copy;
    wire [2*LANES-1:0]      lane_pipe;
    wire [10*LANES-1:0]     lane_session;
    wire [3*LANES-1:0]      lane_seq_term;
    wire [3*LANES-1:0]      lane_gap_term;
    wire [LANES-1:0]        lane_earlier;
    wire [LANES-1:0]        lane_last;
    wire [SELECT*LANES-1:0] lane_select;
    wire [3*LANES-1:0]      ahead_forward;
    wire [30*LANES-1:0]     ahead_session;

    wire [7:0]   read_enable;
    wire [55:0]  read_row;
    wire [7:0]   bank_read;
    wire [55:0]  bank_read_row;
    wire [511:0] bank_read_data;
    wire [7:0]   bank_write;
    wire [55:0]  bank_write_row;
    wire [511:0] bank_write_data;

    genvar pipe;

    // the chains are stitched after placement
    assign scan_out = 7'd0;

    // resets
    mts_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    mts_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst)
    );

    // entry clock of the key FIFOs, counting every cycle in which a FIFO holds or takes a key
    always @(posedge clk) begin
        if (rst) begin
            entry_time <= 6'd0;
        end else if (|push || |head_valid) begin
            entry_time <= entry_time + 6'd1;
        end
    end

    // S1: key FIFOs, entry {drop, session[11:2], key}
    generate
        for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : g_fifo
            wire [42:0] head;

            assign push[pipe] = key_valid[pipe] && key_data[45*pipe+32 +: 2] == slice_id;

            mts_slice_fifo u_fifo (
                .clk            (clk),
                .rst            (rst),
                .scan_en        (scan_en),
                .push           (push[pipe]),
                .push_entry     ({key_data[45*pipe+34 +: 11], key_data[45*pipe +: 32]}),
                .entry_time     (entry_time),
                .pop            (take[pipe]),
                .head_valid     (head_valid[pipe]),
                .head           (head),
                .head_time      (head_time[6*pipe +: 6]),
                .head_expired   (head_expired[pipe]),
                .second_valid   (second_valid[pipe]),
                .second_key     (second_key[32*pipe +: 32]),
                .second_time    (second_time[6*pipe +: 6]),
                .second_expired (second_expired[pipe]),
                .credit         (credit[pipe])
            );

            assign head_key[32*pipe +: 32]     = head[31:0];
            assign head_bank[3*pipe +: 3]      = head[34:32];
            assign head_row[7*pipe +: 7]       = head[41:35];
            assign head_session[10*pipe +: 10] = head[41:32];
            assign head_drop[pipe]             = head[42];
        end
    endgenerate

    // S2: merge
    mts_slice_merge #(
        .LANES (LANES)
    ) u_merge (
        .head_valid     (head_valid),
        .head_key       (head_key),
        .head_bank      (head_bank),
        .head_row       (head_row),
        .head_time      (head_time),
        .head_expired   (head_expired),
        .second_valid   (second_valid),
        .second_key     (second_key),
        .second_time    (second_time),
        .second_expired (second_expired),
        .take           (take),
        .order          (order),
        .conflict_end   (conflict_end)
    );

    // S3: group and count terms
    mts_slice_group #(
        .LANES (LANES)
    ) u_group (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .head_any       (|head_valid),
        .take           (take),
        .head_drop      (head_drop),
        .head_session   (head_session),
        .order          (order),
        .conflict_end   (conflict_end),
        .ahead_forward  (ahead_forward),
        .ahead_session  (ahead_session),
        .group_valid    (group_valid),
        .group_drop     (group_drop),
        .group_conflict (group_conflict),
        .lane_valid     (lane_valid),
        .lane_copy      (lane_copy),
        .lane_pipe      (lane_pipe),
        .lane_session   (lane_session),
        .lane_seq_term  (lane_seq_term),
        .lane_gap_term  (lane_gap_term),
        .lane_earlier   (lane_earlier),
        .lane_last      (lane_last),
        .lane_select    (lane_select),
        .read_enable    (read_enable),
        .read_row       (read_row)
    );

    // S4 to S9: bank read, assign, results and bank write
    mts_slice_lanes #(
        .LANES (LANES)
    ) u_lanes (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .lane_valid      (lane_valid),
        .lane_copy       (lane_copy),
        .lane_pipe       (lane_pipe),
        .lane_session    (lane_session),
        .lane_seq_term   (lane_seq_term),
        .lane_gap_term   (lane_gap_term),
        .lane_earlier    (lane_earlier),
        .lane_last       (lane_last),
        .lane_select     (lane_select),
        .read_enable     (read_enable),
        .read_row        (read_row),
        .ahead_forward   (ahead_forward),
        .ahead_session   (ahead_session),
        .bank_read       (bank_read),
        .bank_read_row   (bank_read_row),
        .bank_read_data  (bank_read_data),
        .bank_write      (bank_write),
        .bank_write_row  (bank_write_row),
        .bank_write_data (bank_write_data),
        .res_valid       (res_valid),
        .res_data        (res_data)
    );

    mts_slice_banks u_banks (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .read       (bank_read),
        .read_row   (bank_read_row),
        .read_data  (bank_read_data),
        .write      (bank_write),
        .write_row  (bank_write_row),
        .write_data (bank_write_data),
        .init_done  (init_done)
    );

    // register ring and event counter
    mts_slice_control u_control (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .slice_id       (slice_id),
        .ring_in        (ring_in),
        .ring_out       (ring_out),
        .group_valid    (group_valid),
        .group_drop     (group_drop),
        .group_conflict (group_conflict)
    );

endmodule
