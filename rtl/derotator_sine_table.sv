module derotator_sine_table (
  input  logic [9:0] angle,
  output logic [8:0] cosine,
  output logic [8:0] sine
);

  typedef logic [8:0] entries_t [1024];

  // round(256 cos(x)) for x in [0, pi/2] by its Taylor series in 2^-30 fixed point, at elaboration.
  // The nearest entry to a tie is 0.0002 away, far above the error of the series.
  function automatic logic [8:0] rounded_cosine(input int unsigned step);
    longint angle_fixed;
    longint square;
    longint term;
    longint total;

    // a step is 2 pi / 4096, which is 2 pi 2^18 in units of 2^-30
    angle_fixed = (longint'(step) * 64'sd1768559438007110) >>> 30;
    square = (angle_fixed * angle_fixed) >>> 30;
    term = 64'sd1 <<< 30;
    total = term;
    for (int k = 1; k <= 10; k++) begin
      term = -((term * square) >>> 30) / longint'((2 * k - 1) * (2 * k));
      total = total + term;
    end
    rounded_cosine = 9'(((total <<< 8) + (64'sd1 <<< 29)) >>> 30);
  endfunction

  // cosines from 0 to 1023 steps, and from 1 to 1024 steps read backwards for the sine
  function automatic entries_t cosine_entries(input int unsigned offset);
    for (int step = 0; step < 1024; step++) begin
      cosine_entries[step] = rounded_cosine(step + offset);
    end
  endfunction

  localparam entries_t Cosines = cosine_entries(0);
  localparam entries_t ShiftedCosines = cosine_entries(1);

  // sin(f) = cos(1024 - f), and 1024 - f is one step past 1023 - f = ~f
  assign cosine = Cosines[angle];
  assign sine = ShiftedCosines[~angle];

endmodule
