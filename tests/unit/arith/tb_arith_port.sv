module tb_arith_port #(
  parameter int    LAT  = 3,
  parameter string NAME = "mul"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  int          density,
  output logic        in_valid,
  output logic [63:0] in_a,
  output logic [31:0] in_b,
  input  logic        out_valid,
  input  logic [32:0] out,
  output int          checked,
  output int          errors,
  output logic        done
);

  logic [63:0] vec_a [$];
  logic [31:0] vec_b [$];
  logic [32:0] vec_y [$];
  logic [32:0] vec_mask [$];
  longint      issued_at [$];
  longint      unheld;
  int          next_in;
  int          next_out;

  initial begin
    string dir;
    int fd;
    logic [63:0] a;
    logic [31:0] b;
    logic [32:0] y;
    logic [32:0] mask;
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "%s: no +vectors=DIR given", NAME);
    end
    fd = $fopen({dir, "/", NAME, ".hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "%s: cannot open %s/%s.hex", NAME, dir, NAME);
    end
    while ($fscanf(fd, "%h %h %h %h", a, b, y, mask) == 4) begin
      vec_a.push_back(a);
      vec_b.push_back(b);
      vec_y.push_back(y);
      vec_mask.push_back(mask);
    end
    $fclose(fd);
    if (vec_a.size() == 0) begin
      $fatal(1, "%s: no vectors", NAME);
    end
  end

  assign done = (vec_a.size() != 0) && (next_out == vec_a.size());

  // edge accounting on the values ahead of the edge, then the next offer
  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_a     <= '0;
      in_b     <= '0;
      unheld   = 0;
      next_in  = 0;
      next_out = 0;
      checked  = 0;
      errors   = 0;
    end else begin
      if (in_valid && !hold) begin
        issued_at.push_back(unheld);
        next_in++;
      end
      if (out_valid && !hold) begin
        if (next_out >= vec_a.size() || issued_at.size() == 0) begin
          errors++;
          $display("ERROR %s: output without input", NAME);
        end else begin
          longint start;
          start = issued_at.pop_front();
          if (((out ^ vec_y[next_out]) & vec_mask[next_out]) != 33'd0) begin
            errors++;
            if (errors <= 10) begin
              $display("ERROR %s: vector %0d in %h %h got %h want %h", NAME, next_out,
                       vec_a[next_out], vec_b[next_out], out, vec_y[next_out]);
            end
          end
          if (unheld - start != longint'(LAT)) begin
            errors++;
            $display("ERROR %s: vector %0d latency %0d, want %0d", NAME, next_out, unheld - start, LAT);
          end
          checked++;
          next_out++;
        end
      end
      if (!hold) begin
        unheld++;
      end
      if (next_in < vec_a.size() && $urandom_range(99) < density) begin
        in_valid <= 1'b1;
        in_a     <= vec_a[next_in];
        in_b     <= vec_b[next_in];
      end else begin
        in_valid <= 1'b0;
        in_a     <= 64'($urandom());
        in_b     <= $urandom();
      end
    end
  end

endmodule
