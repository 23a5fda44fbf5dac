// Gated outputs after a reset cycle

module reset_release (
    input logic clk,
    input logic rst_n,
    input logic cmd_ready,
    input logic pred_valid,
    input logic pred_plane,
    input logic pred_last,
    input logic miss_valid
);

    logic started = 1'b0;
    logic reset_seen;

    always_ff @(posedge clk) begin
        started    <= 1'b1;
        reset_seen <= !rst_n;
    end

    // Check that a cycle after reset leaves every gated output low
    always_comb begin
        if (started && reset_seen) begin
            assert (!cmd_ready && !pred_valid && !pred_plane && !pred_last && !miss_valid);
        end
    end

endmodule

bind mc_pipe reset_release u_reset_release (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_ready  (cmd_ready),
    .pred_valid (pred_valid),
    .pred_plane (pred_plane),
    .pred_last  (pred_last),
    .miss_valid (miss_valid)
);
