// One bit of the revision field, held by a tie cell with an unused tie of the other value beside it.
module revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // A metal-only revision moves the bit's net from the used tie to the spare one.
  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_tie (
      .H (value)
    );
    TIELOx1_ASAP7_75t_R u_spare_tie (
      .L ()
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_tie (
      .L (value)
    );
    TIEHIx1_ASAP7_75t_R u_spare_tie (
      .H ()
    );
  end

endmodule
