// ------------------------------------------------------------------
// cfg_host.vh    Register-port host tasks for the netlist benches
// ------------------------------------------------------------------
// Included inside a bench module that declares cfg_clk, cfg_req,
// cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata and errors.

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
