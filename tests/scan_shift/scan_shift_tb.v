// ------------------------------------------------------------------
// scan_shift_tb.v    Shift patterns through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real SCAN_PERIOD = 40.0;
    localparam      CHAINS      = 8;

    // Lengths and inversions traced from the netlist
    `include "chains.vh"

    `include "dut.vh"

    // ==================================================================
    // Patterns
    // ==================================================================

    integer length   [0:CHAINS-1];
    reg     inverts  [0:CHAINS-1];
    integer longest;
    integer block;
    integer cycles;

    // Zeros, ones, alternating, then zeros again to flush. A length off
    // by one shows at every change of block.
    function pattern_bit;
        input integer cycle;
        begin
            if (cycle < block)
                pattern_bit = 1'b0;
            else if (cycle < 2 * block)
                pattern_bit = 1'b1;
            else if (cycle < 3 * block)
                pattern_bit = cycle[0];
            else
                pattern_bit = 1'b0;
        end
    endfunction

    function integer pattern_index;
        input integer cycle;
        begin
            if (cycle < block)
                pattern_index = 0;
            else if (cycle < 2 * block)
                pattern_index = 1;
            else if (cycle < 3 * block)
                pattern_index = 2;
            else
                pattern_index = 3;
        end
    endfunction

    integer compared   [0:CHAINS*4-1];
    integer mismatched [0:CHAINS*4-1];
    integer unknown    [0:CHAINS-1];
    integer first_bad  [0:CHAINS-1];

    integer cycle;
    integer chain;
    integer source;
    integer slot;
    reg     expected;
    reg     seen;

    initial begin
        length[0] = `CHAIN0_LENGTH;
        length[1] = `CHAIN1_LENGTH;
        length[2] = `CHAIN2_LENGTH;
        length[3] = `CHAIN3_LENGTH;
        length[4] = `CHAIN4_LENGTH;
        length[5] = `CHAIN5_LENGTH;
        length[6] = `CHAIN6_LENGTH;
        length[7] = `CHAIN7_LENGTH;
        inverts[0] = `CHAIN0_INVERTS;
        inverts[1] = `CHAIN1_INVERTS;
        inverts[2] = `CHAIN2_INVERTS;
        inverts[3] = `CHAIN3_INVERTS;
        inverts[4] = `CHAIN4_INVERTS;
        inverts[5] = `CHAIN5_INVERTS;
        inverts[6] = `CHAIN6_INVERTS;
        inverts[7] = `CHAIN7_INVERTS;

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] > longest)
                longest = length[chain];
            unknown[chain]   = 0;
            first_bad[chain] = -1;
        end
        for (slot = 0; slot < CHAINS * 4; slot = slot + 1) begin
            compared[slot]   = 0;
            mismatched[slot] = 0;
        end
        block  = longest + 8;
        cycles = 3 * block + longest + 8;

        // Shift mode with resets released
        quiet_inputs;
        m_axis_tready = 1'b0;
        clk_a         = 1'b0;
        clk_b         = 1'b0;
        obs_clk       = 1'b0;
        cfg_clk       = 1'b0;
        scan_clk      = 1'b0;
        rst_core_n    = 1'b1;
        rst_obs_n     = 1'b1;
        rst_cfg_n     = 1'b1;
        test_mode     = 1'b1;
        scan_en       = 1'b1;
        #(SCAN_PERIOD);

        // Inputs change and outputs are read at the falling edge, and the
        // chain shifts at the rising edge
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                source = cycle - length[chain];
                seen   = scan_out[chain];
                if (source >= 0) begin
                    expected = pattern_bit(source) ^ inverts[chain];
                    slot     = chain * 4 + pattern_index(source);
                    compared[slot] = compared[slot] + 1;
                    if (seen === 1'bx || seen === 1'bz)
                        unknown[chain] = unknown[chain] + 1;
                    if (seen !== expected) begin
                        mismatched[slot] = mismatched[slot] + 1;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = cycle;
                    end
                end
                scan_in[chain] = pattern_bit(cycle);
            end
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("RESULT chain %0d length %0d zeros %0d/%0d ones %0d/%0d alternating %0d/%0d flush %0d/%0d unknown %0d first_bad %0d",
                     chain, length[chain],
                     mismatched[chain * 4], compared[chain * 4],
                     mismatched[chain * 4 + 1], compared[chain * 4 + 1],
                     mismatched[chain * 4 + 2], compared[chain * 4 + 2],
                     mismatched[chain * 4 + 3], compared[chain * 4 + 3],
                     unknown[chain], first_bad[chain]);
        $display("RESULT done cycles %0d", cycles);
        $finish;
    end

endmodule
