module current_grid (input a, output y);
  wire n1;
  wire n2;
  sg13g2_buf_4 u1 (.A(a), .X(n1));
  sg13g2_buf_4 u2 (.A(n1), .X(n2));
  sg13g2_buf_4 u3 (.A(n2), .X(y));
endmodule
