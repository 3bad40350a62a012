// ------------------------------------------------------------------
// clocks.vh    Free-running clocks of the netlist benches
// ------------------------------------------------------------------
// Included after dut.vh. The bench sets CFG_PHASE and OBS_PHASE, the
// delays in ns before cfg_clk and obs_clk start to toggle.

    localparam real CLK_A_PERIOD = 8.138;
    localparam real CFG_PERIOD   = 50.0;
    localparam real OBS_PERIOD   = 32.552;

    // clk_b toggles on every clk_a rising edge, so rising edges align
    initial begin
        clk_a = 1'b0;
        clk_b = 1'b0;
        forever begin
            #(CLK_A_PERIOD / 2.0);
            clk_a = 1'b1;
            clk_b = ~clk_b;
            #(CLK_A_PERIOD / 2.0);
            clk_a = 1'b0;
        end
    end

    initial begin
        cfg_clk = 1'b0;
        #(CFG_PHASE);
        forever begin
            #(CFG_PERIOD / 2.0);
            cfg_clk = ~cfg_clk;
        end
    end

    initial begin
        obs_clk = 1'b0;
        #(OBS_PHASE);
        forever begin
            #(OBS_PERIOD / 2.0);
            obs_clk = ~obs_clk;
        end
    end
