// ------------------------------------------------------------------
// dpd_regs_core.v    Register file and access engine, core side
// ------------------------------------------------------------------

module dpd_regs_core #(
    parameter NUM_TERMS = 6
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      cfg_reset,

    // request from the register-port side
    input  wire                      req_toggle,
    output reg                       ack_toggle,
    input  wire                      cfg_write,
    input  wire [11:0]               cfg_addr,
    input  wire [31:0]               cfg_wdata,
    output reg  [31:0]               read_data,
    output reg                       irq_level,
    output reg                       rate_ok,

    // register file
    output reg                       stream_en,
    output reg  [3:0]                terms,
    output reg  [3:0]                delay0,
    output reg  [3:0]                delay1,
    output wire [NUM_TERMS*24-1:0]   coef_shadow,
    input  wire [NUM_TERMS*24-1:0]   coef_active,

    // commands and status
    output reg                       swap_cmd,
    output reg                       capture_cmd,
    output reg                       reduce_cmd,
    input  wire                      act_idle,
    input  wire                      swap_pending,
    input  wire                      cap_busy,
    input  wire                      cap_done,
    input  wire                      cap_error,
    input  wire                      red_busy,
    input  wire                      red_done,
    input  wire [6:0]                lag,
    input  wire [31:0]               cycles,

    // bank and record accesses
    output wire                      mem_write,
    output wire [11:0]               mem_addr,
    output wire [31:0]               mem_wdata,
    output reg                       bank_req,
    input  wire                      bank_ack,
    input  wire [31:0]               bank_rdata,
    output reg                       rec_req,
    input  wire                      rec_ack,
    input  wire [31:0]               rec_rdata
);

    localparam [3:0]  TERMS_MAX   = NUM_TERMS[3:0];
    localparam [3:0]  TERMS_RESET = (NUM_TERMS < 6) ? NUM_TERMS[3:0] : 4'd6;
    localparam [31:0] ID_WORD     = {24'h445044, 4'h1, TERMS_MAX};

    localparam [1:0]  ST_IDLE     = 2'd0;
    localparam [1:0]  ST_HOLD     = 2'd1;
    localparam [1:0]  ST_MEM      = 2'd2;

    // ==================================================================
    // Request handshake
    // ==================================================================

    wire req_sync;

    dpd_sync #(
        .STAGES (3)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (req_sync)
    );

    reg  [1:0]  state;
    reg  [1:0]  hold_count;
    reg         orphan;
    reg         access_write;
    reg  [11:0] access_addr;
    reg  [31:0] access_wdata;

    wire start       = (state == ST_IDLE) & (req_sync != ack_toggle);
    wire execute     = (state == ST_HOLD) & (hold_count == 2'd2) & ~cfg_reset;
    wire mem_done    = (bank_req & bank_ack) | (rec_req & rec_ack);
    wire reg_access  = (access_addr[11:8] == 4'h0);
    wire bank_access = (access_addr[11:10] == 2'b01);
    wire rec_access  = access_addr[11];
    wire mem_access  = bank_access | rec_access;

    // The host holds address, data and direction until cfg_ack, so they
    // are taken straight from the pins. The access then waits three
    // cycles, the longest a register-port reset needs to reach cfg_reset,
    // and is dropped if one arrives, because the host may change the pins
    // as soon as that reset asserts.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_addr  <= 12'd0;
            access_wdata <= 32'd0;
        end else if (start) begin
            access_write <= cfg_write;
            access_addr  <= cfg_addr;
            access_wdata <= cfg_wdata;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= ST_IDLE;
            hold_count <= 2'd0;
        end else begin
            case (state)
                ST_IDLE: begin
                    hold_count <= 2'd0;
                    if (start)
                        state <= ST_HOLD;
                end
                ST_HOLD: begin
                    hold_count <= hold_count + 2'd1;
                    if (cfg_reset)
                        state <= ST_IDLE;
                    else if (execute)
                        state <= mem_access ? ST_MEM : ST_IDLE;
                end
                default: begin
                    if (mem_done)
                        state <= ST_IDLE;
                end
            endcase
        end
    end

    // A bank or record access runs to its ack even after a register-port
    // reset, because the unit expects its request held until then. Its
    // ack is then not returned, since the register-port side has lost it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            orphan <= 1'b0;
        else if (start)
            orphan <= 1'b0;
        else if (cfg_reset)
            orphan <= 1'b1;
    end

    wire finish = (execute & ~mem_access) | (mem_done & ~orphan);

    // Cleared synchronously by a register-port reset, never asynchronously
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ack_toggle <= 1'b0;
        else if (cfg_reset)
            ack_toggle <= 1'b0;
        else if (finish)
            ack_toggle <= ~ack_toggle;
    end

    // ==================================================================
    // Bank and record requests
    // ==================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_req <= 1'b0;
            rec_req  <= 1'b0;
        end else begin
            if (execute & bank_access)
                bank_req <= 1'b1;
            else if (bank_ack)
                bank_req <= 1'b0;

            if (execute & rec_access)
                rec_req <= 1'b1;
            else if (rec_ack)
                rec_req <= 1'b0;
        end
    end

    assign mem_write = access_write;
    assign mem_addr  = access_addr;
    assign mem_wdata = access_wdata;

    // ==================================================================
    // Register writes
    // ==================================================================

    wire       reg_write   = execute & access_write & reg_access;
    wire [7:0] reg_index   = access_addr[7:0];
    wire       write_ctrl  = reg_write & (reg_index == 8'h01);
    wire       write_cmd   = reg_write & (reg_index == 8'h03);
    wire       write_stat  = reg_write & (reg_index == 8'h04);
    wire       write_irq   = reg_write & (reg_index == 8'h05);
    wire       write_terms = reg_write & (reg_index == 8'h06);
    wire       write_delay = reg_write & (reg_index == 8'h07);
    wire       write_coef  = reg_write & (reg_index[7:4] == 4'h1);

    // TERMS clamp
    wire [3:0] terms_field   = access_wdata[3:0];
    wire [3:0] terms_clamped = (terms_field == 4'd0)     ? 4'd1      :
                               (terms_field > TERMS_MAX) ? TERMS_MAX :
                                                           terms_field;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stream_en <= 1'b0;
        else if (write_ctrl)
            stream_en <= access_wdata[0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            terms <= TERMS_RESET;
        else if (write_terms)
            terms <= terms_clamped;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay0 <= 4'd0;
            delay1 <= 4'd0;
        end else if (write_delay) begin
            delay0 <= access_wdata[3:0];
            delay1 <= access_wdata[11:8];
        end
    end

    // Shadow coefficients, {im, re} per term
    genvar t;
    generate
        for (t = 0; t < NUM_TERMS; t = t + 1) begin : g_coef
            localparam [23:0] RESET_VALUE = (t == 0) ? 24'h000400 : 24'h000000;
            reg [23:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value <= RESET_VALUE;
                else if (write_coef & (reg_index[3:0] == t))
                    value <= {access_wdata[27:16], access_wdata[11:0]};
            end

            assign coef_shadow[24*t+23:24*t] = value;
        end
    endgenerate

    // ==================================================================
    // Commands
    // ==================================================================

    wire unit_busy     = cap_busy | red_busy;
    wire want_capture  = write_cmd & access_wdata[1];
    wire want_reduce   = write_cmd & access_wdata[2];
    wire start_capture = want_capture & ~unit_busy;
    wire start_reduce  = want_reduce & ~unit_busy & ~want_capture;
    wire refuse        = (want_capture & unit_busy) | (want_reduce & ~start_reduce);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_cmd    <= 1'b0;
            capture_cmd <= 1'b0;
            reduce_cmd  <= 1'b0;
        end else begin
            swap_cmd    <= write_cmd & access_wdata[0];
            capture_cmd <= start_capture;
            reduce_cmd  <= start_reduce;
        end
    end

    // ==================================================================
    // Status and interrupt
    // ==================================================================

    // An event in the cycle of its W1C write stays set
    reg cap_done_flag;
    reg cap_error_flag;
    reg red_done_flag;
    reg refused_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_done_flag  <= 1'b0;
            cap_error_flag <= 1'b0;
            red_done_flag  <= 1'b0;
            refused_flag   <= 1'b0;
        end else begin
            if (cap_done)
                cap_done_flag <= 1'b1;
            else if (write_stat & access_wdata[2])
                cap_done_flag <= 1'b0;

            if (cap_error)
                cap_error_flag <= 1'b1;
            else if (write_stat & access_wdata[3])
                cap_error_flag <= 1'b0;

            if (red_done)
                red_done_flag <= 1'b1;
            else if (write_stat & access_wdata[5])
                red_done_flag <= 1'b0;

            if (refuse)
                refused_flag <= 1'b1;
            else if (write_stat & access_wdata[6])
                refused_flag <= 1'b0;
        end
    end

    reg irq_en_cap_done;
    reg irq_en_cap_error;
    reg irq_en_red_done;
    reg irq_en_refused;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_en_cap_done  <= 1'b0;
            irq_en_cap_error <= 1'b0;
            irq_en_red_done  <= 1'b0;
            irq_en_refused   <= 1'b0;
        end else if (write_irq) begin
            irq_en_cap_done  <= access_wdata[2];
            irq_en_cap_error <= access_wdata[3];
            irq_en_red_done  <= access_wdata[5];
            irq_en_refused   <= access_wdata[6];
        end
    end

    // Levels for the register-port side, registered ahead of its synchronizers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_level <= 1'b0;
            rate_ok   <= 1'b0;
        end else begin
            irq_level <= (cap_done_flag & irq_en_cap_done)
                       | (cap_error_flag & irq_en_cap_error)
                       | (red_done_flag & irq_en_red_done)
                       | (refused_flag & irq_en_refused);
            rate_ok   <= ~stream_en & act_idle;
        end
    end

    // ==================================================================
    // Register reads
    // ==================================================================

    wire [31:0] status_word = {24'd0, swap_pending, refused_flag, red_done_flag, red_busy,
                               cap_error_flag, cap_done_flag, cap_busy, act_idle};
    wire [31:0] irq_en_word = {25'd0, irq_en_refused, irq_en_red_done, 1'b0,
                               irq_en_cap_error, irq_en_cap_done, 2'd0};

    reg [23:0] shadow_entry;
    reg [23:0] active_entry;
    integer    i;

    always @(*) begin
        shadow_entry = 24'd0;
        active_entry = 24'd0;
        for (i = 0; i < NUM_TERMS; i = i + 1) begin
            if (reg_index[3:0] == i[3:0]) begin
                shadow_entry = coef_shadow[24*i +: 24];
                active_entry = coef_active[24*i +: 24];
            end
        end
    end

    reg [31:0] reg_word;

    always @(*) begin
        case (reg_index)
            8'h00:   reg_word = ID_WORD;
            8'h01:   reg_word = {31'd0, stream_en};
            8'h04:   reg_word = status_word;
            8'h05:   reg_word = irq_en_word;
            8'h06:   reg_word = {28'd0, terms};
            8'h07:   reg_word = {20'd0, delay1, 4'd0, delay0};
            8'h08:   reg_word = {25'd0, lag};
            8'h09:   reg_word = cycles;
            default: begin
                if (reg_index[7:4] == 4'h1)
                    reg_word = {4'd0, shadow_entry[23:12], 4'd0, shadow_entry[11:0]};
                else if (reg_index[7:4] == 4'h2)
                    reg_word = {4'd0, active_entry[23:12], 4'd0, active_entry[11:0]};
                else
                    reg_word = 32'd0;
            end
        endcase
    end

    // No reset here: a core reset must not change the word while the
    // register-port side may be taking it.
    always @(posedge clk) begin
        if (execute & ~mem_access)
            read_data <= reg_access ? reg_word : 32'd0;
        else if (bank_req & bank_ack)
            read_data <= bank_rdata;
        else if (rec_req & rec_ack)
            read_data <= rec_rdata;
    end

endmodule
