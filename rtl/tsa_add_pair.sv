// Sum with and without carry in

module tsa_add_pair #(
    parameter int WIDTH = 9
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH:0]   sum,
    output logic [WIDTH:0]   sum_carried
);

    assign sum = (WIDTH+1)'(a) + (WIDTH+1)'(b);
    assign sum_carried = (WIDTH+1)'(a) + (WIDTH+1)'(b) + (WIDTH+1)'(1);

endmodule
