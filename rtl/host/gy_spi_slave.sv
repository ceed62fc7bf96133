// ============================================================================
// gy_spi_slave.sv : oversampled mode 0 SPI register port
// ============================================================================

module gy_spi_slave (
    input  logic        clk,
    input  logic        rst,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_miso_enable,

    output logic        write_valid,
    output logic [15:0] write_address,
    output logic [31:0] write_data,
    output logic        read_valid,
    output logic [15:0] read_address,
    input  logic [31:0] read_data
);

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ  = 8'h03;

    typedef enum logic [1:0] {IDLE, ACTIVE, DONE} state_t;

    // ---- pin synchronizers -------------------------------------------------
    // The synchronizers and edge flops keep following the pins through a
    // reset, so a select that falls in the first cycle after reset is seen
    // and one that fell during reset is not.
    logic cs_sync, sck_sync, mosi_sync;
    logic cs_last, sck_last;

    gy_cdc_level #(.WIDTH(3)) pin_sync (
        .clk       (clk),
        .rst       (1'b0),
        .level_in  ({spi_cs_n, spi_sck, spi_mosi}),
        .level_out ({cs_sync, sck_sync, mosi_sync})
    );

    always_ff @(posedge clk) begin
        cs_last  <= cs_sync;
        sck_last <= sck_sync;
    end

    logic select_edge, sample_edge;
    assign select_edge = cs_last && !cs_sync;
    assign sample_edge = !sck_last && sck_sync && !cs_sync;

    // ---- transfer ----------------------------------------------------------
    // One shift register takes the command, address and write data in and
    // sends the read data out, and it holds the write data while write_valid
    // is high.
    state_t      state;
    logic [6:0]  bit_count;
    logic [31:0] shift, shifted;
    logic [15:0] address;
    logic        reading, drive;

    assign shifted       = {shift[30:0], mosi_sync};
    assign write_data    = shift;
    assign write_address = address;
    assign read_address  = address;

    // MISO moves just after the detected rising edge rather than on the
    // falling edge. The synchronizers cost 30 ns, which would leave almost
    // no setup at the master at 10 MHz if the falling edge were used.
    always_ff @(posedge clk) begin
        write_valid <= 1'b0;
        read_valid  <= 1'b0;

        if (rst) begin
            state     <= IDLE;
            bit_count <= '0;
            reading   <= 1'b0;
            drive     <= 1'b0;
            spi_miso  <= 1'b0;
        end else if (cs_sync) begin
            state    <= IDLE;
            drive    <= 1'b0;
            spi_miso <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (select_edge) begin
                        state     <= ACTIVE;
                        bit_count <= '0;
                        reading   <= 1'b0;
                        drive     <= 1'b1;
                        spi_miso  <= 1'b0;
                    end

                ACTIVE:
                    if (sample_edge) begin
                        shift     <= shifted;
                        bit_count <= bit_count + 7'd1;

                        if (reading && bit_count >= 7'd32)
                            spi_miso <= shift[31];

                        case (bit_count)
                            7'd7:
                                if (shifted[7:0] == COMMAND_READ)
                                    reading <= 1'b1;
                                else if (shifted[7:0] != COMMAND_WRITE)
                                    state <= DONE;
                            7'd23: begin
                                address    <= shifted[15:0];
                                read_valid <= reading;
                            end
                            7'd31:
                                if (reading) begin
                                    spi_miso <= read_data[31];
                                    shift    <= {read_data[30:0], mosi_sync};
                                end
                            7'd55:
                                if (!reading) begin
                                    write_valid <= 1'b1;
                                    state       <= DONE;
                                end
                            7'd63: begin
                                spi_miso <= 1'b0;
                                state    <= DONE;
                            end
                            default: ;
                        endcase
                    end

                default: ;
            endcase
        end
    end

    // The enable is gated by the raw select pin so that MISO is released
    // as soon as spi_cs_n rises, not three cycles later.
    assign spi_miso_enable = drive && !spi_cs_n;

endmodule
