// Reset root

module reset_root (
    input  logic test_mode,
    input  logic rst_n,
    input  logic rst_n_piped,
    input  logic hold,
    output logic rst_n_out
);

    // Take the pin itself in test mode, so shifted data never reaches a reset
    assign rst_n_out = test_mode ? rst_n : (rst_n_piped & ~hold);

endmodule
