// ---------------------------------------------------------------------------
// slice_ingest_check.sv : no cfg_load while a slice ingests
// ---------------------------------------------------------------------------
// A slice is ingesting from the cycle after its cfg_load through its
// cfg_sort, and in every cycle with in_valid high (Sort Slice, Slice ports).
// The check is bound to every sort_slice, so it reads only the slice's ports.
module slice_ingest_check (
    input logic core_clk,
    input logic core_rst_n,
    input logic scan_en,
    input logic cfg_load,
    input logic cfg_sort,
    input logic in_valid
);

    bit armed      = 1'b0;
    bit stale      = 1'b1;
    bit ingesting  = 1'b0;
    int ingests    = 0;
    int violations = 0;

    // A scan shift loads arbitrary values into the top's deal and reset
    // registers, so the check waits for the slice's next reset. The first
    // cycle after power-up or a shift is skipped, because the slice's reset
    // copy can then show a reset that the deal registers missed.
    always @(posedge core_clk) begin
        if (scan_en !== 1'b0) begin
            armed     = 1'b0;
            stale     = 1'b1;
            ingesting = 1'b0;
        end else if (stale) begin
            stale = 1'b0;
        end else if (core_rst_n !== 1'b1) begin
            armed     = 1'b1;
            ingesting = 1'b0;
        end else if (armed) begin
            if (cfg_load === 1'b1 && (ingesting || in_valid === 1'b1)) begin
                violations++;
                $display("INGEST VIOLATION %m at %0.1f ns: cfg_load while the slice ingests (in_valid %b)",
                         $realtime, in_valid);
            end
            if (cfg_sort === 1'b1) begin
                ingesting = 1'b0;
            end else if (cfg_load === 1'b1 && !ingesting) begin
                ingesting = 1'b1;
                ingests++;
            end
        end
    end

    final
        $display("INGEST CHECK %m: %0d ingests, %0d violations", ingests, violations);

endmodule

bind sort_slice slice_ingest_check ingest_check (.*);
