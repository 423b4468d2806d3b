// I2C slave

module ks_i2c_slave #(
    parameter logic [4:0] ADDRESS_BASE = 5'b01111,
    parameter logic [1:0] ADDRESS_STRAP = 2'b00,
    parameter int FILTER_CYCLES = 3
) (
    input  logic        clk_ref,
    input  logic        rst_ref,

    input  logic        scl_in,
    input  logic        sda_in,
    output logic        sda_drive_low,

    output logic        reg_write,
    output logic        reg_commit,
    output logic        reg_read,
    output logic [15:0] reg_address,
    output logic [7:0]  reg_write_data,
    input  logic [7:0]  reg_read_data
);

    localparam logic [6:0] DEVICE = {ADDRESS_BASE, ADDRESS_STRAP};

    // synchronize both lines
    logic scl_sync, sda_sync;

    ks_sync #(.WIDTH(2)) line_sync (
        .clk(clk_ref), .clear(1'b0), .d({scl_in, sda_in}), .q({scl_sync, sda_sync})
    );

    // Accept a level only after it has been stable for FILTER_CYCLES cycles,
    // so spikes shorter than 74 ns at 27 MHz never reach the state machine.
    localparam int FILTER_BITS = $clog2(FILTER_CYCLES + 1);
    logic [FILTER_BITS-1:0] scl_count, sda_count;
    logic scl, sda, sda_late, scl_was, sda_was;

    always_ff @(posedge clk_ref) begin
        if (rst_ref) begin
            scl <= 1'b1;
            sda <= 1'b1;
            scl_count <= '0;
            sda_count <= '0;
        end else begin
            if (scl_sync == scl)
                scl_count <= '0;
            else if (scl_count == FILTER_BITS'(FILTER_CYCLES - 1)) begin
                scl <= scl_sync;
                scl_count <= '0;
            end else
                scl_count <= scl_count + 1'b1;

            if (sda_sync == sda)
                sda_count <= '0;
            else if (sda_count == FILTER_BITS'(FILTER_CYCLES - 1)) begin
                sda <= sda_sync;
                sda_count <= '0;
            end else
                sda_count <= sda_count + 1'b1;
        end
    end

    // SDA is delayed one cycle more than SCL. A master with zero hold time
    // then never looks like a start or stop, and the 100 ns setup of fast
    // mode still leaves one cycle of margin.
    always_ff @(posedge clk_ref) begin
        if (rst_ref) begin
            sda_late <= 1'b1;
            scl_was <= 1'b1;
            sda_was <= 1'b1;
        end else begin
            sda_late <= sda;
            scl_was <= scl;
            sda_was <= sda_late;
        end
    end

    // bus events
    logic start_seen, stop_seen, scl_rise, scl_fall;

    assign start_seen = scl && scl_was && sda_was && !sda_late;
    assign stop_seen = scl && scl_was && !sda_was && sda_late;
    assign scl_rise = scl && !scl_was;
    assign scl_fall = !scl && scl_was;

    // transfer state
    typedef enum logic [2:0] {
        IDLE, DEVICE_BYTE, ADDRESS_HIGH, ADDRESS_LOW, WRITE_DATA, READ_DATA
    } phase_t;

    phase_t phase;
    logic [3:0] bit_count;
    logic [7:0] shift;
    logic reading, acking, master_nack;
    logic [2:0] fetch;

    // Every stop on the bus ends a transfer, whoever it was addressed to, so
    // writes held since a start without a stop still take effect.
    always_ff @(posedge clk_ref)
        reg_commit <= stop_seen && !rst_ref;

    always_ff @(posedge clk_ref) begin
        reg_write <= 1'b0;
        reg_read <= 1'b0;

        if (rst_ref) begin
            phase <= IDLE;
            bit_count <= '0;
            shift <= '0;
            reading <= 1'b0;
            acking <= 1'b0;
            master_nack <= 1'b0;
            fetch <= '0;
            sda_drive_low <= 1'b0;
            reg_address <= '0;
            reg_write_data <= '0;
        end else if (start_seen) begin
            phase <= DEVICE_BYTE;
            bit_count <= '0;
            reading <= 1'b0;
            acking <= 1'b0;
            fetch <= '0;
            sda_drive_low <= 1'b0;
        end else if (stop_seen) begin
            phase <= IDLE;
            acking <= 1'b0;
            fetch <= '0;
            sda_drive_low <= 1'b0;
        end else if (phase != IDLE) begin

            // Load the read byte three cycles after the read strobe, because
            // the register file answers in the second cycle after it.
            fetch <= {fetch[1:0], 1'b0};
            if (fetch[2]) begin
                shift <= {reg_read_data[6:0], 1'b0};
                sda_drive_low <= !reg_read_data[7];
            end

            // sample on the rising edge
            if (scl_rise) begin
                if (bit_count == 4'd8) begin
                    if (reading)
                        master_nack <= sda_late;
                end else if (!reading)
                    shift <= {shift[6:0], sda_late};
                bit_count <= bit_count + 1'b1;

                // finish a received byte
                if (bit_count == 4'd7 && !reading) begin
                    case (phase)
                        DEVICE_BYTE: begin
                            acking <= shift[6:0] == DEVICE;
                            reading <= sda_late && shift[6:0] == DEVICE;
                        end
                        ADDRESS_HIGH, ADDRESS_LOW, WRITE_DATA: acking <= 1'b1;
                        default: acking <= 1'b0;
                    endcase
                end
            end

            // drive on the falling edge
            if (scl_fall) begin
                if (bit_count == 4'd8) begin
                    // acknowledge slot begins
                    if (phase == READ_DATA) begin
                        sda_drive_low <= 1'b0;
                    end else begin
                        sda_drive_low <= acking;
                        if (!acking)
                            phase <= IDLE;

                        // Take the byte only now. A stop or start in place of
                        // its eighth bit comes after that bit's rising edge,
                        // and must discard the byte.
                        case (phase)
                            ADDRESS_HIGH: reg_address[15:8] <= shift;
                            ADDRESS_LOW: reg_address[7:0] <= shift;
                            WRITE_DATA: begin
                                reg_write <= 1'b1;
                                reg_write_data <= shift;
                            end
                            default: ;
                        endcase
                    end
                end else if (bit_count == 4'd9) begin
                    // acknowledge slot ends
                    bit_count <= '0;
                    sda_drive_low <= 1'b0;
                    acking <= 1'b0;
                    case (phase)
                        DEVICE_BYTE: begin
                            if (reading) begin
                                phase <= READ_DATA;
                                reg_read <= 1'b1;
                                fetch <= 3'b001;
                            end else
                                phase <= ADDRESS_HIGH;
                        end
                        ADDRESS_HIGH: phase <= ADDRESS_LOW;
                        ADDRESS_LOW: phase <= WRITE_DATA;
                        WRITE_DATA: reg_address <= reg_address + 1'b1;
                        READ_DATA: begin
                            reg_address <= reg_address + 1'b1;
                            if (master_nack)
                                phase <= IDLE;
                            else begin
                                reg_read <= 1'b1;
                                fetch <= 3'b001;
                            end
                        end
                        default: phase <= IDLE;
                    endcase
                end else if (reading) begin
                    sda_drive_low <= !shift[7];
                    shift <= {shift[6:0], 1'b0};
                end
            end
        end
    end

endmodule
