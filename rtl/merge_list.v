// ----------------------------------------------------------------------------
// merge_list.v -- merge list pruning and slot order
// ----------------------------------------------------------------------------
module merge_list #(
    parameter CANDIDATES = 16
) (
    // Spatial entries A1, B1, B0, A0, B2
    input  wire [4:0]                        spatial_valid,
    input  wire [4:0]                        spatial_in_table,
    input  wire [5*$clog2(CANDIDATES)-1:0]   spatial_index,
    input  wire [4:0]                        spatial_loop,

    // Motion equality of B1-A1, B0-B1, A0-A1, B2-A1, B2-B1
    input  wire [4:0]                        equal,

    // Temporal entry
    input  wire                              temporal_valid,
    input  wire                              temporal_in_table,
    input  wire [$clog2(CANDIDATES)-1:0]     temporal_index,

    // Zero entries
    input  wire [4:0]                        zero_in_table,
    input  wire [5*$clog2(CANDIDATES)-1:0]   zero_index,

    // List slots 0 to 4
    output reg  [19:0]                       slot_source,
    output reg  [4:0]                        slot_in_table,
    output reg  [5*$clog2(CANDIDATES)-1:0]   slot_index,
    output reg  [4:0]                        slot_loop
);

    localparam INDEX_BITS = $clog2(CANDIDATES);

    // ------------------------------------------------------------------------
    // Pruning
    // ------------------------------------------------------------------------
    wire [5:0] taken;
    wire [2:0] spatial_count;

    assign taken[0] = spatial_valid[0];
    assign taken[1] = spatial_valid[1] & ~(spatial_valid[0] & equal[0]);
    assign taken[2] = spatial_valid[2] & ~(spatial_valid[1] & equal[1]);
    assign taken[3] = spatial_valid[3] & ~(spatial_valid[0] & equal[2]);

    assign spatial_count = {2'b00, taken[0]} + {2'b00, taken[1]}
                         + {2'b00, taken[2]} + {2'b00, taken[3]};

    assign taken[4] = spatial_valid[4] & (spatial_count != 3'd4)
                    & ~(spatial_valid[0] & equal[3])
                    & ~(spatial_valid[1] & equal[4]);
    assign taken[5] = temporal_valid;

    // ------------------------------------------------------------------------
    // Slot assignment
    // ------------------------------------------------------------------------
    wire [5:0]              entry_in_table = {temporal_in_table, spatial_in_table};
    wire [5:0]              entry_loop     = {1'b0, spatial_loop};
    wire [6*INDEX_BITS-1:0] entry_index    = {temporal_index, spatial_index};
    wire [7:0]              zero_table     = {3'b000, zero_in_table};
    wire [8*INDEX_BITS-1:0] zero_entries   = {{3*INDEX_BITS{1'b0}}, zero_index};

    reg  [17:0]             position;
    reg  [2:0]              filled;
    reg  [2:0]              zero;
    integer                 e;
    integer                 m;

    always @(*) begin
        filled = 3'd0;
        for (e = 0; e < 6; e = e + 1) begin
            position[3*e +: 3] = filled;
            filled      = filled + {2'b00, taken[e]};
        end

        slot_source   = 20'd0;
        slot_in_table = 5'd0;
        slot_index    = {5*INDEX_BITS{1'b0}};
        slot_loop     = 5'd0;
        zero          = 3'd0;
        for (m = 0; m < 5; m = m + 1) begin
            if (m < filled) begin
                for (e = 0; e < 6; e = e + 1) begin
                    if (taken[e] && position[3*e +: 3] == m[2:0]) begin
                        slot_source[4*m +: 4]                  = e[3:0];
                        slot_in_table[m]                       = entry_in_table[e];
                        slot_index[INDEX_BITS*m +: INDEX_BITS] = entry_index[INDEX_BITS*e +: INDEX_BITS];
                        slot_loop[m]                           = entry_loop[e];
                    end
                end
            end else begin
                zero                                   = m[2:0] - filled;
                slot_source[4*m +: 4]                  = 4'd6 + {1'b0, zero};
                slot_in_table[m]                       = zero_table[zero];
                slot_index[INDEX_BITS*m +: INDEX_BITS] = zero_entries[INDEX_BITS*zero +: INDEX_BITS];
            end
        end
    end

endmodule
