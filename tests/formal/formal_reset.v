module formal_reset (
    output wire rst_n
);

    (* anyseq *) wire free;

    assign rst_n = $initstate ? 1'b0 : free;

endmodule
