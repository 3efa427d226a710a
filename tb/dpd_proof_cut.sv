// Cut point of a wide value for the lane proof

module dpd_proof_cut (
    input  logic [39:0] source,
    output logic [39:0] value
);

    assign value = source;

endmodule
