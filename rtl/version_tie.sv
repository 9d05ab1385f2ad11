// One bit of the version field, from a tie cell that synthesis and the layout keep by name
module version_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_L u_tie (
      .H (value)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_L u_tie (
      .L (value)
    );
  end

endmodule
