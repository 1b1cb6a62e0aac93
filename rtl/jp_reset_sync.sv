// =============================================================================
// jp_reset_sync.sv -- reset synchronizer with scan bypass
// =============================================================================

module jp_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic meta_n;
    logic sync_n;

    // The raw reset is sampled as data, so both its assertion and its release
    // reach the domain on a clock edge and every register resets through D.
    always_ff @(posedge clk) begin
        meta_n <= rst_in_n;
        sync_n <= meta_n;
    end

    // Scan bypass as a plain mux: in scan mode the tester drives the reset
    // port straight to the domain, so reset is controllable without shifting
    // the synchronizer flops.
    assign rst_out_n = scan_mode ? rst_in_n : sync_n;

endmodule
