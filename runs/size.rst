===================
Size and lane count
===================

The first synthesis of the complete RTL at the slow corner, with every register kept, set ``LANES``.
The plan accepts one lane (near 45,000 instances) to two (about 80,000), and asks for the value that
comes nearest 80,000.

=====  ==============  =========  ======================  ===================
LANES  Cells           Registers  Area with macros (um2)  Placed instances
=====  ==============  =========  ======================  ===================
2      77,769          14,100     18,450                  81,737 (run T1)
1      43,299          9,319      n/a                     not placed
=====  ==============  =========  ======================  ===================

Two lanes land 2% above 80,000 once placed, and one lane 46% below it, so ``LANES`` stays 2. The
lane itself synthesized to about 36,200 cells against the plan's 33,000; the register policy that keeps
every register of the source for the equivalence checks accounts for about 2,300 of them, and the
timing splits of the difference stage (see ``placed_timing.rst``) added about 590 registers.

The current RTL gives 76,862 cells and 15,237 registers at synthesis (18,607.7 um2 with macros), and
82,359 instances after placement (run R2), 3% above the plan.
