// Divider against integer division, operands in the range the records use
module tb_divider;

  logic        clk = 1'b0;
  logic [35:0] numerator = '0;
  logic [25:0] denominator = '0;
  logic [8:0]  quotient;
  logic [25:0] denominator_out;

  topo_divider #(
    .NUMERATORS        (1),
    .NUMERATOR_WIDTH   (36),
    .DENOMINATOR_WIDTH (26),
    .QUOTIENT_WIDTH    (9),
    .STAGES            (5)
  ) dut (
    .clk             (clk),
    .numerator       (numerator),
    .denominator     (denominator),
    .quotient        (quotient),
    .denominator_out (denominator_out)
  );

  always #5 clk = !clk;

  longint expected [$];
  longint divisors [$];
  int     errors = 0;
  int     checked = 0;

  // Operands change after each falling edge, and the quotient of the operands
  // of five rising edges ago is checked just before the next change.
  task automatic apply(longint top, longint bottom);
    @(negedge clk);
    if (expected.size() == 5) begin
      longint want;
      longint divisor;
      want    = expected.pop_front();
      divisor = divisors.pop_front();
      if (longint'(denominator_out) != divisor) begin
        $display("FAIL denominator out %0d, expected %0d", denominator_out, divisor);
        errors++;
      end
      if (want >= 0) begin
        checked++;
        if (longint'(quotient) != want) begin
          $display("FAIL quotient %0d, expected %0d", quotient, want);
          errors++;
        end
      end
    end
    numerator   = 36'(top);
    denominator = 26'(bottom);
    expected.push_back(bottom == 0 ? -1 : top / bottom);
    divisors.push_back(longint'({38'b0, 26'(bottom)}));
  endtask

  initial begin
    // Edges of the range: the largest quotient, 0, and the largest divisor
    apply(0, 1);
    apply(511, 1);
    apply(64'd511 * 67108863, 67108863);
    apply(64'd512 * 67108863 - 1, 67108863);
    apply(67108862, 67108863);
    apply(1, 3);
    apply(496 * 1000 + 500, 1000);

    // Random operands with a quotient below 512
    for (int i = 0; i < 20000; i++) begin
      longint bottom;
      longint top;
      case (i % 3)
        0: bottom = longint'($urandom_range(1, 255));
        1: bottom = longint'($urandom_range(1, 65535));
        default: bottom = longint'({$urandom} % 67108863) + 1;
      endcase
      top = (longint'($urandom) * 512 + longint'($urandom_range(511))) % (bottom * 512);
      apply(top, bottom);
    end
    repeat (5)
      apply(0, 0);

    if (errors != 0 || checked < 20000)
      $fatal(1, "FAIL tb_divider: %0d errors in %0d", errors, checked);
    $display("PASS tb_divider (%0d quotients)", checked);
    $finish;
  end

endmodule
