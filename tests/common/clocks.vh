// ------------------------------------------------------------------
// clocks.vh    Clocks of the netlist benches, locked to clk_a
// ------------------------------------------------------------------
// Included after dut.vh. The bench sets CFG_PHASE and OBS_PHASE, the
// delays in ns from a falling edge of clk_a to every edge of cfg_clk and
// obs_clk.

    // obs_clk and cfg_clk are derived from clk_a, so every crossing keeps
    // one phase and none can drift into a flop's setup and hold window.
    // cfg_clk runs at clk_a / 6 (20.48 MHz) in place of the register
    // port's asynchronous 20 MHz, the nearest locked ratio.
    localparam real CLK_A_PERIOD = 8.138;
    localparam real OBS_PERIOD   = 4.0 * CLK_A_PERIOD;
    localparam real CFG_PERIOD   = 6.0 * CLK_A_PERIOD;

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
