// ============================================================================
// csirx_line_queue.v: eight-entry line descriptor queue
// ============================================================================

module csirx_line_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Slot reservation at line start
    input  wire        reserve,
    output wire        full,

    // Descriptor from the line writer
    input  wire        push,
    input  wire [1:0]  push_vc,
    input  wire [5:0]  push_dt,
    input  wire [9:0]  push_start_word,
    input  wire [13:0] push_pixel_count,
    input  wire        push_error,

    // Descriptor to the line reader
    input  wire        pop,
    output wire        head_valid,
    output wire [1:0]  head_vc,
    output wire [5:0]  head_dt,
    output wire [9:0]  head_start_word,
    output wire [13:0] head_pixel_count,
    output wire        head_error
);

    localparam ENTRY_BITS = 33;

    // A slot is taken from the line start until the reader pops the
    // descriptor, so a push never finds the queue full.
    reg [3:0] occupancy;
    reg [3:0] entries;
    reg [2:0] write_ptr;
    reg [2:0] read_ptr;

    always @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 4'd0;
            entries   <= 4'd0;
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
        end else begin
            occupancy <= occupancy + {3'd0, reserve} - {3'd0, pop};
            entries   <= entries + {3'd0, push} - {3'd0, pop};
            write_ptr <= write_ptr + {2'd0, push};
            read_ptr  <= read_ptr + {2'd0, pop};
        end
    end

    assign full       = occupancy[3];
    assign head_valid = (entries != 4'd0);

    // Entry storage
    wire [ENTRY_BITS-1:0]   push_entry = {push_error, push_pixel_count, push_start_word, push_dt, push_vc};
    wire [8*ENTRY_BITS-1:0] storage;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : entry
            localparam [2:0] INDEX = i;

            reg  [ENTRY_BITS-1:0] entry_q;
            wire                  entry_clk;

            csirx_clock_gate u_gate (
                .clk          (clk),
                .enable       (push && (write_ptr == INDEX)),
                .reset_active (~rst_n),
                .scan_en      (scan_en),
                .gated_clk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= push_entry;
            end

            assign storage[ENTRY_BITS*i +: ENTRY_BITS] = entry_q;
        end
    endgenerate

    wire [ENTRY_BITS-1:0] head_entry = storage[ENTRY_BITS*read_ptr +: ENTRY_BITS];

    assign head_vc          = head_entry[1:0];
    assign head_dt          = head_entry[7:2];
    assign head_start_word  = head_entry[17:8];
    assign head_pixel_count = head_entry[31:18];
    assign head_error       = head_entry[32];

    // Every pushed descriptor must own a reserved slot.
    always @(posedge clk) begin
        if (rst_n)
            assert (!(push && (entries == occupancy)));
    end

endmodule
