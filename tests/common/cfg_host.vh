// ------------------------------------------------------------------
// cfg_host.vh    Register-port host tasks and run end of the benches
// ------------------------------------------------------------------
// Included after dut.vh. The bench sets WATCHDOG_NS, the time limit of
// its run.

    localparam [11:0] ADDR_ID      = 12'h000;
    localparam [11:0] ADDR_CTRL    = 12'h001;
    localparam [11:0] ADDR_RATE    = 12'h002;
    localparam [11:0] ADDR_COMMAND = 12'h003;
    localparam [11:0] ADDR_STATUS  = 12'h004;
    localparam [11:0] ADDR_IRQ_EN  = 12'h005;
    localparam [11:0] ADDR_TERMS   = 12'h006;
    localparam [11:0] ADDR_DELAY   = 12'h007;
    localparam [11:0] ADDR_LAG     = 12'h008;
    localparam [11:0] ADDR_CYCLES  = 12'h009;
    localparam [11:0] ADDR_SHADOW  = 12'h010;

    integer errors;

    // Request on a falling edge, held until cfg_ack is seen
    task cfg_access;
        input         write;
        input  [11:0] addr;
        input  [31:0] wdata;
        output [31:0] rdata;
        integer       waited;
        begin
            rdata = 32'h0;
            @(negedge cfg_clk);
            cfg_req   = 1'b1;
            cfg_write = write;
            cfg_addr  = addr;
            cfg_wdata = wdata;
            waited    = 0;
            @(negedge cfg_clk);
            while (cfg_ack !== 1'b1 && waited < 200) begin
                waited = waited + 1;
                @(negedge cfg_clk);
            end
            if (cfg_ack !== 1'b1) begin
                $display("ERROR no cfg_ack for access of %03h", addr);
                errors = errors + 1;
            end
            rdata = cfg_rdata;
            @(negedge cfg_clk);
            cfg_req   = 1'b0;
            cfg_write = 1'b0;
        end
    endtask

    task reg_write;
        input [11:0] addr;
        input [31:0] data;
        reg   [31:0] unused;
        begin
            cfg_access(1'b1, addr, data, unused);
        end
    endtask

    task reg_read;
        input  [11:0] addr;
        output [31:0] data;
        begin
            cfg_access(1'b0, addr, 32'h0, data);
        end
    endtask

    task wait_cfg;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(negedge cfg_clk);
        end
    endtask

    task finish_run;
        begin
            $display("RESULT errors %0d", errors);
            $finish;
        end
    endtask

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("ERROR watchdog at %.0f ns", $realtime);
        $display("RESULT errors %0d", errors + 1);
        $finish;
    end
