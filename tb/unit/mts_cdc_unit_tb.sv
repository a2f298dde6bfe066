`timescale 1ps/1ps

module mts_cdc_unit_tb;

    localparam integer CLK_HALF   = 370;
    localparam integer CLK_PERIOD = 2 * CLK_HALF;

    reg     clk = 1'b0;
    reg     ring_clk = 1'b0;
    reg     rst_n = 1'b0;
    reg     ring_rst_n = 1'b0;
    integer ring_half = 4000;

    always #CLK_HALF clk = ~clk;

    // the ring clock starts off the core clock's edges, and each sweep sets its period
    initial begin
        #1300;
        forever begin
            #(ring_half) ring_clk = ~ring_clk;
        end
    end

    wire rst;
    wire ring_rst;

    mts_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .rst       (rst)
    );

    mts_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (1'b0),
        .rst       (ring_rst)
    );

    // status: a core count that no reset stops, so that every reload of the shadow changes it
    reg  [31:0] count = 32'h4000_0000;
    wire [31:0] count_seen;
    wire        count_loaded;

    always @(posedge clk) begin
        count <= count + 32'd1;
    end

    mts_cdc_bus #(
        .WIDTH (32)
    ) u_bus (
        .src_clk    (clk),
        .src_rst    (rst),
        .src_data   (count),
        .dst_clk    (ring_clk),
        .dst_rst    (ring_rst),
        .dst_data   (count_seen),
        .dst_loaded (count_loaded)
    );

    // configuration: a ring register rewritten whenever the crossing takes a write, as the
    // nodes accept one
    reg  [31:0] setting;
    reg  [31:0] setting_core;
    reg         writes_on = 1'b0;
    wire        write;
    wire        busy;
    wire        core_ready;
    wire        capture;
    wire        setting_loaded;

    assign write = writes_on && core_ready && !busy;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            setting <= 32'd0;
        end else if (write) begin
            setting <= setting + 32'd1;
        end
    end

    mts_cdc_config u_config (
        .ring_clk   (ring_clk),
        .ring_rst   (ring_rst),
        .write      (write),
        .busy       (busy),
        .core_ready (core_ready),
        .clk        (clk),
        .rst        (rst),
        .capture    (capture),
        .loaded     (setting_loaded)
    );

    always @(posedge clk) begin
        if (capture) begin
            setting_core <= setting;
        end
    end

    // watches on both directions
    mts_cdc_watch #(
        .WIDTH (32)
    ) u_status_watch (
        .dst_clk      (ring_clk),
        .dst_rst      (ring_rst),
        .req          (u_bus.req),
        .first_stage  (u_bus.u_req_sync.stage1),
        .second_stage (u_bus.u_req_sync.stage2),
        .capture      (u_bus.req_rise && !ring_rst),
        .source       (u_bus.shadow)
    );

    mts_cdc_watch #(
        .WIDTH (32)
    ) u_config_watch (
        .dst_clk      (clk),
        .dst_rst      (rst),
        .req          (u_config.req),
        .first_stage  (u_config.u_req_sync.stage1),
        .second_stage (u_config.u_req_sync.stage2),
        .capture      (capture),
        .source       (setting)
    );

    integer errors = 0;
    integer captures = 0;
    integer status_cases = 0;
    integer status_failed = 0;
    integer config_cases = 0;
    integer config_failed = 0;

    // the count never stops, so every capture brings a new value
    always @(count_seen) begin
        captures = captures + 1;
    end

    // longest span between two rising requests of a crossing
    task automatic measure_cycle(input bit status, output integer span);
        longint last;
        longint now;
        span = 0;
        if (status) begin
            @(posedge u_bus.req);
        end else begin
            @(posedge u_config.req);
        end
        last = $time;
        repeat (8) begin
            if (status) begin
                @(posedge u_bus.req);
            end else begin
                @(posedge u_config.req);
            end
            now = $time;
            if (now - last > span) begin
                span = int'(now - last);
            end
            last = now;
        end
    endtask

    // status transfers must go on after a reset of clk, with fresh counts
    task automatic status_recovered(input string what);
        integer start;
        integer waited;
        start = captures;
        waited = 0;
        while (captures < start + 3 && waited < 2000) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (captures < start + 3) begin
            $error("%s: status transfers stopped after the reset", what);
            errors = errors + 1;
        end else if (count - count_seen > 32'd200) begin
            $error("%s: count %h seen as %h after the reset", what, count, count_seen);
            errors = errors + 1;
        end
    endtask

    // with writes stopped and the crossing idle, the core holds the ring register's value
    task automatic config_settled(input string what);
        integer waited;
        writes_on = 1'b0;
        waited = 0;
        while ((busy || !core_ready) && waited < 200) begin
            @(posedge ring_clk);
            waited = waited + 1;
        end
        repeat (2) @(posedge ring_clk);
        if (busy || !core_ready) begin
            $error("%s: configuration crossing still busy %b, core_ready %b", what, busy, core_ready);
            errors = errors + 1;
        end else if (setting_core !== setting) begin
            $error("%s: core holds %h, ring register %h", what, setting_core, setting);
            errors = errors + 1;
        end
        writes_on = 1'b1;
    endtask

    // resets of clk alone, started at each core cycle of a status transfer
    task automatic status_sweep(input integer half);
        integer lengths [9] = '{1, 2, 3, 5, 8, 10, 30, 100, 150};
        integer span;
        integer steps;
        integer failed;
        integer earlier;
        string  what;
        ring_half = half;
        repeat (20) @(posedge ring_clk);
        measure_cycle(1'b1, span);
        steps = (span + CLK_PERIOD - 1) / CLK_PERIOD;
        foreach (lengths[n]) begin
            failed = 0;
            for (int step = 0; step < steps; step++) begin
                what = $sformatf("ring %0d ps, reset of clk %0d cycles from core cycle %0d", 2 * half, lengths[n], step);
                earlier = u_status_watch.changes;
                @(posedge u_bus.req);
                #(step * CLK_PERIOD + CLK_PERIOD / 4);
                rst_n = 1'b0;
                #(lengths[n] * CLK_PERIOD);
                rst_n = 1'b1;
                status_recovered(what);
                status_cases = status_cases + 1;
                if (u_status_watch.changes != earlier) begin
                    failed = failed + 1;
                end
            end
            status_failed = status_failed + failed;
            $display("status, ring clock %0d ps, transfer %0d ps: reset of clk %0d cycles at %0d starts, %0d with the shadow changing in a window",
                     2 * half, span, lengths[n], steps, failed);
        end
    endtask

    // resets of ring_clk alone, started at each core cycle of a configuration transfer
    task automatic config_sweep(input integer half);
        integer lengths [6];
        integer span;
        integer steps;
        integer failed;
        integer earlier;
        string  what;
        ring_half = half;
        lengths = '{CLK_PERIOD, 2000, 5000, 2 * half, 8 * half, 16 * half};
        repeat (20) @(posedge ring_clk);
        measure_cycle(1'b0, span);
        steps = (span + CLK_PERIOD - 1) / CLK_PERIOD;
        foreach (lengths[n]) begin
            failed = 0;
            for (int step = 0; step < steps; step++) begin
                what = $sformatf("ring %0d ps, reset of ring_clk %0d ps from core cycle %0d", 2 * half, lengths[n], step);
                earlier = u_config_watch.changes;
                @(posedge u_config.req);
                #(step * CLK_PERIOD + CLK_PERIOD / 4);
                ring_rst_n = 1'b0;
                #(lengths[n]);
                ring_rst_n = 1'b1;
                repeat (12) @(posedge ring_clk);
                config_settled(what);
                config_cases = config_cases + 1;
                if (u_config_watch.changes != earlier) begin
                    failed = failed + 1;
                end
            end
            config_failed = config_failed + failed;
            $display("configuration, ring clock %0d ps, transfer %0d ps: reset of ring_clk %0d ps at %0d starts, %0d with the register changing in a window",
                     2 * half, span, lengths[n], steps, failed);
        end
    endtask

    initial begin
        repeat (12) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        rst_n = 1'b1;
        writes_on = 1'b1;

        status_sweep(4000);
        status_sweep(5000);
        config_sweep(4000);
        config_sweep(5000);

        if (u_status_watch.windows == 0 || u_config_watch.windows == 0) begin
            $error("the watches saw no transfer");
            errors = errors + 1;
        end
        $display("status: %0d resets of clk, %0d failed; configuration: %0d resets of ring_clk, %0d failed; windows %0d and %0d",
                 status_cases, status_failed, config_cases, config_failed, u_status_watch.windows, u_config_watch.windows);
        errors = errors + status_failed + config_failed;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(10000000000);
        $error("time-out");
        $finish;
    end

endmodule
