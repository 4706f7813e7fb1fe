module metal_tie_lo (
    output logic L
);
    assign L = 1'b0;
endmodule

module metal_tie_hi (
    output logic H
);
    assign H = 1'b1;
endmodule

// Every bit of the field comes from a tie cell of its own, which synthesis keeps as a box. The layout
// places a tie cell of the other kind beside each one, so a change of the metal layers alone can switch
// the bit.
module metal_id #(
    parameter logic [3:0] VALUE = 4'd0
) (
    output logic [3:0] id
);
    for (genvar i = 0; i < 4; i++) begin : g_bit
        if (VALUE[i]) begin : g_hi
            metal_tie_hi u_tie (.H(id[i]));
        end else begin : g_lo
            metal_tie_lo u_tie (.L(id[i]));
        end
    end
endmodule
