// Restoring divider of magnitudes, one quotient bit a cycle, saturating.
module prf_divider #(
  parameter int NUM_BITS = 85,
  parameter int DEN_BITS = 72,
  parameter int QUO_BITS = 17
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic [NUM_BITS-1:0] numerator,
  input  logic [DEN_BITS-1:0] denominator,  // held from start to done
  input  logic                negative,
  output logic                done,
  output logic [QUO_BITS-1:0] magnitude,
  output logic [QUO_BITS-1:0] quotient,     // the quotient bits, read only where saturated is low
  output logic                saturated,
  output logic                quotient_negative
);

  logic [DEN_BITS-1:0]   remainder;
  logic [QUO_BITS-1:0]   shifter;            // numerator bits in, quotient bits out
  logic [4:0]            steps_left;         // QUO_BITS is at most 31

  logic [DEN_BITS:0]   minuend;
  logic [DEN_BITS+1:0] difference;
  logic                fits;

  // SHARED SUBTRACTOR
  always_comb begin
    if (start) begin
      minuend = (DEN_BITS + 1)'(numerator[NUM_BITS-1:QUO_BITS]);
    end else begin
      minuend = {remainder, shifter[QUO_BITS-1]};
    end
    difference = {1'b0, minuend} - {2'b00, denominator};
    fits = !difference[DEN_BITS+1];
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      done <= 1'b0;
    end else begin
      done <= (steps_left == 5'd1);
      if (start) begin
        steps_left <= 5'(QUO_BITS);
      end else if (steps_left != '0) begin
        steps_left <= steps_left - 1'b1;
      end
    end
  end

  // DATAPATH
  // Unless the quotient saturates, the remainder stays below the denominator,
  // so the bit dropped by the shift when the trial does not fit is zero.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= DEN_BITS'(numerator[NUM_BITS-1:QUO_BITS]);
      shifter <= numerator[QUO_BITS-1:0];
      saturated <= fits;
      quotient_negative <= negative;
    end else if (steps_left != '0) begin
      if (fits) begin
        remainder <= difference[DEN_BITS-1:0];
      end else begin
        remainder <= minuend[DEN_BITS-1:0];
      end
      shifter <= {shifter[QUO_BITS-2:0], fits};
    end
  end

  // RESULT
  assign magnitude = saturated ? '1 : shifter;
  assign quotient = shifter;

endmodule
