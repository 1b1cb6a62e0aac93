// ============================================================================
// jp_rail_fir.sv -- rail word capture and decimating FIR filters
// ============================================================================

module jp_rail_fir (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] frame_cyc,
    input  logic [63:0] cic_word,
    input  logic        cic_fill,
    input  logic        cic_toggle,
    output logic [63:0] rail_value,
    output logic [3:0]  rail_stale
);

    localparam int RAILS             = 4;
    localparam int PRODUCT_WIDTH     = 25;
    localparam int ACCUMULATOR_WIDTH = 33;

    localparam logic [6:0]  FILL_WORDS   = 7'd64;
    localparam logic [10:0] STALE_CYCLES = 11'd1408;
    localparam logic [15:0] RAIL_NOMINAL = 16'd16384;

    // ------------------------------------------------------------------------
    // Word capture
    // ------------------------------------------------------------------------

    // cic_word and cic_fill hold for 20 rail cycles after each toggle, so
    // they are stable when the synchronized toggle is seen. The first three
    // cycles after a core reset only fill the synchronizer: the toggle it
    // then shows may be old, and its word may be changing.
    logic        toggle_sync;
    logic        toggle_seen;
    logic [1:0]  settle;
    logic        new_word;
    logic [63:0] word;
    logic        word_fill;

    jp_sync2 u_toggle_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (cic_toggle),
        .sync_out (toggle_sync)
    );

    assign new_word = (settle == 2'd3) && (toggle_sync != toggle_seen);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
            settle      <= '0;
        end else begin
            toggle_seen <= toggle_sync;
            if (settle != 2'd3) begin
                settle <= settle + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (new_word) begin
            word      <= cic_word;
            word_fill <= cic_fill;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // Each word is written to the history of the four rails. After every
    // second word, once 64 filled words have entered, the four outputs are
    // computed: 64 taps per rail, two cycles per tap (high, then low
    // coefficient byte), 512 cycles in all, well inside the 704-cycle word
    // period. The drain lets the last output land before the next word is
    // taken, so a word that marks the rail stale is never overtaken.
    typedef enum logic [1:0] {
        IDLE,
        WRITE,
        COMPUTE,
        DRAIN
    } state_t;

    state_t     state;
    logic [8:0] step;
    logic       pending;
    logic       take_word;
    logic       output_due;
    logic       compute_due;
    logic [6:0] filled;
    logic [5:0] write_index;
    logic [5:0] newest;

    assign take_word = (state == IDLE) && pending;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= IDLE;
            step        <= '0;
            pending     <= 1'b0;
            output_due  <= 1'b0;
            compute_due <= 1'b0;
            filled      <= '0;
            write_index <= '0;
            newest      <= '0;
        end else begin
            pending <= new_word || (pending && !take_word);

            case (state)
                IDLE: begin
                    if (pending) begin
                        state       <= WRITE;
                        step        <= '0;
                        output_due  <= !output_due;
                        compute_due <= output_due && word_fill && (filled >= FILL_WORDS - 7'd1);
                        if (!word_fill) begin
                            filled <= '0;
                        end else if (filled != FILL_WORDS) begin
                            filled <= filled + 7'd1;
                        end
                    end
                end

                WRITE: begin
                    step <= step + 9'd1;
                    if (step[1:0] == 2'd3) begin
                        newest      <= write_index;
                        write_index <= write_index + 6'd1;
                        step        <= '0;
                        if (compute_due) begin
                            state <= COMPUTE;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end

                COMPUTE: begin
                    step <= step + 9'd1;
                    if (step == 9'd511) begin
                        state <= DRAIN;
                        step  <= '0;
                    end
                end

                DRAIN: begin
                    step <= step + 9'd1;
                    if (step[2:0] == 3'd4) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // History memory
    // ------------------------------------------------------------------------

    // Rail r's history sits at {r, index}; the newest word is at newest and
    // tap k reads newest - k.
    logic        writing;
    logic        reading;
    logic [1:0]  read_rail;
    logic [5:0]  read_tap;
    logic [5:0]  read_index;
    logic [7:0]  memory_addr;
    logic [15:0] memory_rdata;
    logic [15:0] sample;

    assign writing     = (state == WRITE);
    assign reading     = (state == COMPUTE) && !step[0];
    assign read_rail   = step[8:7];
    assign read_tap    = step[6:1];
    assign read_index  = newest - read_tap;
    assign memory_addr = writing ? {step[1:0], write_index} : {read_rail, read_index};

    jp_sram_256x16 u_history (
        .clk    (clk),
        .enable (writing || reading),
        .write  (writing),
        .addr   (memory_addr),
        .wdata  (word[16*step[1:0] +: 16]),
        .wmask  (16'hFFFF),
        .rdata  (memory_rdata)
    );

    // The memory output holds between reads, so the sample register can
    // load in every cycle: it holds tap k for both of its bytes.
    always_ff @(posedge clk) begin
        sample <= memory_rdata;
    end

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------

    // From model/rail_design.py: taps 0 to 31, 15 fractional bits; tap
    // 63 - k equals tap k.
    function automatic logic signed [15:0] coefficient(input logic [4:0] tap);
        case (tap)
            5'd0:    return 16'sd0;
            5'd1:    return 16'sd0;
            5'd2:    return 16'sd0;
            5'd3:    return 16'sd0;
            5'd4:    return -16'sd1;
            5'd5:    return -16'sd1;
            5'd6:    return 16'sd1;
            5'd7:    return 16'sd4;
            5'd8:    return 16'sd3;
            5'd9:    return -16'sd6;
            5'd10:   return -16'sd17;
            5'd11:   return -16'sd10;
            5'd12:   return 16'sd23;
            5'd13:   return 16'sd53;
            5'd14:   return 16'sd23;
            5'd15:   return -16'sd74;
            5'd16:   return -16'sd136;
            5'd17:   return -16'sd34;
            5'd18:   return 16'sd198;
            5'd19:   return 16'sd297;
            5'd20:   return 16'sd20;
            5'd21:   return -16'sd466;
            5'd22:   return -16'sd580;
            5'd23:   return 16'sd72;
            5'd24:   return 16'sd1011;
            5'd25:   return 16'sd1071;
            5'd26:   return -16'sd368;
            5'd27:   return -16'sd2226;
            5'd28:   return -16'sd2164;
            5'd29:   return 16'sd1318;
            5'd30:   return 16'sd7000;
            default: return 16'sd11373;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Multiply-accumulate pipeline
    // ------------------------------------------------------------------------

    // Stages after a read at step k: k + 1 coefficient byte, k + 2 tree,
    // k + 3 carry chain, k + 4 accumulate, k + 5 output. The high byte is
    // signed and weighs 256; the low byte is unsigned.
    logic        tap_valid;
    logic [1:0]  tap_rail;
    logic [5:0]  tap_index;
    logic        tap_low;

    logic        coefficient_valid;
    logic [1:0]  coefficient_rail;
    logic        coefficient_first;
    logic        coefficient_last;
    logic        coefficient_low;
    logic [7:0]  coefficient_byte;
    logic [4:0]  folded_tap;
    logic [15:0] tap_coefficient;

    logic [8:0][PRODUCT_WIDTH-1:0] product_rows;
    logic [PRODUCT_WIDTH-1:0]      product_sum_next;
    logic [PRODUCT_WIDTH-1:0]      product_carry_next;
    logic [PRODUCT_WIDTH-1:0]      product_sum;
    logic [PRODUCT_WIDTH-1:0]      product_carry;
    logic [PRODUCT_WIDTH-1:0]      product;
    logic [1:0]                    tree_rail;
    logic [2:0]                    tree_tag;
    logic [1:0]                    product_rail;
    logic [2:0]                    product_tag;

    logic [ACCUMULATOR_WIDTH-1:0]  product_weighted;
    logic [ACCUMULATOR_WIDTH-1:0]  accumulator;
    logic                          output_valid;
    logic [1:0]                    output_rail;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
        end else begin
            tap_valid <= (state == COMPUTE);
        end
        tap_rail  <= read_rail;
        tap_index <= read_tap;
        tap_low   <= step[0];
    end

    assign folded_tap      = tap_index[5] ? ~tap_index[4:0] : tap_index[4:0];
    assign tap_coefficient = coefficient(folded_tap);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coefficient_valid <= 1'b0;
        end else begin
            coefficient_valid <= tap_valid;
        end
        coefficient_rail  <= tap_rail;
        coefficient_first <= (tap_index == 6'd0);
        coefficient_last  <= (tap_index == 6'd63);
        coefficient_low   <= tap_low;
        coefficient_byte  <= tap_low ? tap_coefficient[7:0] : tap_coefficient[15:8];
    end

    // Rows of sample x byte; the sign bit of the high byte gives the negated
    // row and its +1.
    always_comb begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            if (coefficient_byte[bit_index]) begin
                product_rows[bit_index] = PRODUCT_WIDTH'(sample) << bit_index;
            end else begin
                product_rows[bit_index] = '0;
            end
        end

        if (!coefficient_byte[7]) begin
            product_rows[7] = '0;
            product_rows[8] = '0;
        end else if (coefficient_low) begin
            product_rows[7] = PRODUCT_WIDTH'(sample) << 7;
            product_rows[8] = '0;
        end else begin
            product_rows[7] = ~(PRODUCT_WIDTH'(sample)) << 7;
            product_rows[8] = PRODUCT_WIDTH'(1) << 7;
        end
    end

    jp_corr_csa_tree #(
        .ROWS  (9),
        .WIDTH (PRODUCT_WIDTH)
    ) u_product_tree (
        .rows  (product_rows),
        .sum   (product_sum_next),
        .carry (product_carry_next)
    );

    always_ff @(posedge clk) begin
        product_sum   <= product_sum_next;
        product_carry <= product_carry_next;
        tree_rail     <= coefficient_rail;
        tree_tag      <= {coefficient_first, coefficient_last, coefficient_low};
        product       <= product_sum + product_carry;
        product_rail  <= tree_rail;
        product_tag   <= tree_tag;
    end

    logic tree_valid;
    logic product_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tree_valid    <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            tree_valid    <= coefficient_valid;
            product_valid <= tree_valid;
        end
    end

    // Accumulate: the high byte's product is weighed by 256; the first tap
    // of a rail starts a new sum.
    always_comb begin
        if (product_tag[0]) begin
            product_weighted = ACCUMULATOR_WIDTH'($signed(product));
        end else begin
            product_weighted = ACCUMULATOR_WIDTH'($signed(product)) << 8;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            if (product_tag[2] && !product_tag[0]) begin
                accumulator <= product_weighted;
            end else begin
                accumulator <= accumulator + product_weighted;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= product_valid && product_tag[1] && product_tag[0];
        end
        output_rail <= product_rail;
    end

    // ------------------------------------------------------------------------
    // Rail values and stale flags
    // ------------------------------------------------------------------------

    // Output = (sum + 2^14) >> 15, limited to 0 to 65535
    logic [ACCUMULATOR_WIDTH-1:0] rounded;
    logic [15:0]                  rail_next;
    logic                         timed_out;
    logic [10:0]                  idle_cycles;

    assign rounded = ACCUMULATOR_WIDTH'($signed(accumulator + (ACCUMULATOR_WIDTH'(1) << 14)) >>> 15);

    always_comb begin
        if (rounded[ACCUMULATOR_WIDTH-1]) begin
            rail_next = '0;
        end else if (rounded[ACCUMULATOR_WIDTH-2:16] != '0) begin
            rail_next = 16'hFFFF;
        end else begin
            rail_next = rounded[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_cycles <= '0;
        end else if (new_word) begin
            idle_cycles <= '0;
        end else if (idle_cycles != STALE_CYCLES) begin
            idle_cycles <= idle_cycles + 11'd1;
        end
    end

    assign timed_out = !new_word && (idle_cycles == STALE_CYCLES - 11'd1);

    // Each FIR output waits in rail_hold for its rail's write point,
    // frame_cyc mod 32 = 8r - 7, one cycle before jp_recip loads that rail,
    // so the rail-to-edge latency does not depend on the phase of clk_rail.
    // An output ready in the write point's cycle is written at once.
    logic [63:0] rail_hold;
    logic        rail_write;
    logic [1:0]  write_rail;

    assign rail_write = (frame_cyc[2:0] == 3'd1);
    assign write_rail = frame_cyc[4:3] + 2'd1;

    // One compare per rail: Yosys's read_slang front end mis-builds a
    // part-select write with a variable index (it cleared the other rails'
    // fields), so every write index here is a constant.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int r = 0; r < RAILS; r++) begin
                rail_hold[16*r +: 16] <= RAIL_NOMINAL;
            end
        end else begin
            for (int r = 0; r < RAILS; r++) begin
                if (output_valid && (output_rail == 2'(r))) begin
                    rail_hold[16*r +: 16] <= rail_next;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int r = 0; r < RAILS; r++) begin
                rail_value[16*r +: 16] <= RAIL_NOMINAL;
            end
        end else begin
            for (int r = 0; r < RAILS; r++) begin
                if (rail_write && (write_rail == 2'(r))) begin
                    if (output_valid && (output_rail == 2'(r))) begin
                        rail_value[16*r +: 16] <= rail_next;
                    end else begin
                        rail_value[16*r +: 16] <= rail_hold[16*r +: 16];
                    end
                end
            end
        end
    end

    // A rail is fresh from its FIR output on, ahead of its write point
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rail_stale <= '1;
        end else begin
            for (int r = 0; r < RAILS; r++) begin
                if (output_valid && (output_rail == 2'(r))) begin
                    rail_stale[r] <= 1'b0;
                end
            end
            if (timed_out || (take_word && !word_fill)) begin
                rail_stale <= '1;
            end
        end
    end

endmodule
