// ------------------------------------------------------------------
// pulse_monitor.v    Shortest high and low pulse of one net
// ------------------------------------------------------------------

`timescale 1ns/1ps

module pulse_monitor (
    input wire probe,
    input wire measuring,
    input wire steady
);

    real    rise_time;
    real    fall_time;
    real    high_min;
    real    low_min;
    real    steady_high_min;
    real    steady_low_min;
    real    high_min_at;
    real    low_min_at;
    real    period_last;
    integer edges;
    integer unknown;

    initial begin
        rise_time       = -1.0;
        fall_time       = -1.0;
        high_min        = 1.0e9;
        low_min         = 1.0e9;
        steady_high_min = 1.0e9;
        steady_low_min  = 1.0e9;
        high_min_at     = 0.0;
        low_min_at      = 0.0;
        period_last     = 0.0;
        edges           = 0;
        unknown         = 0;
    end

    // Widths are taken between 50% crossings as the simulator sees them
    always @(probe) begin
        if (!measuring) begin
            rise_time = -1.0;
            fall_time = -1.0;
        end else if (probe === 1'b1) begin
            if (fall_time >= 0.0) begin
                if ($realtime - fall_time < low_min) begin
                    low_min    = $realtime - fall_time;
                    low_min_at = $realtime;
                end
                if (steady && $realtime - fall_time < steady_low_min)
                    steady_low_min = $realtime - fall_time;
            end
            if (rise_time >= 0.0)
                period_last = $realtime - rise_time;
            rise_time = $realtime;
            edges     = edges + 1;
        end else if (probe === 1'b0) begin
            if (rise_time >= 0.0) begin
                if ($realtime - rise_time < high_min) begin
                    high_min    = $realtime - rise_time;
                    high_min_at = $realtime;
                end
                if (steady && $realtime - rise_time < steady_high_min)
                    steady_high_min = $realtime - rise_time;
            end
            fall_time = $realtime;
            edges     = edges + 1;
        end else begin
            unknown = unknown + 1;
        end
    end

endmodule
