# deliberate fault for the formal proofs: the class counters wrap instead of saturating
s/class_sum\[32\] ? 32'hffff_ffff : class_sum\[31:0\]/class_sum[31:0]/
