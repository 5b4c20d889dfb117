Third back-end pass
===================

The top was rebuilt twice from synthesis on the routed partition of run backend-2, and the partition
was signed off again on its unchanged layout. The first rebuild (commit 015f95d) carried the fixes for
the misses of backend-2. It was stopped after its ECO and signed off in part, because its ECO left the
complex unit's multipliers 0.54 ns late and 272 routing violations around the table SRAM. The second
rebuild (commits d30aebe to bdae789) is the one signed off below.

Causes and fixes
----------------

RTL comparison. The solver kept its register arrays unpacked. Synthesis in the flow mapped them to
memories and merged words (the store's ten slots of 144 bits became five of 288), while sign-off's
own reading kept one word a slot, so 1,016 registers had no partner of the same name. The arrays are
now packed, and each store slot is a packed vector of its own, which Icarus can also index.

Gate simulation. From a random start the clk-domain reset can be low from time zero. The registers it
clears then keep their random value until the first clock edge, where the partition reader's command
assertions fired. The assertions now wait for a reset seen at a clock edge. The flag lives in an
assertion's action block, so synthesis, which drops assertions, sees nothing: sign-off's rtl and equiv
checks of the partition pass on its backend-2 layout.

Four-state netlist test. The gap mask's walk registers had no reset. Synthesis merged their clear on
start with the count, and with both paths from one unknown bit the kit's gate models kept it unknown,
so every weight was unknown in the four-state run of the netlists. The walk registers are now reset.
An unwritten output-buffer entry at the tail of a top chain also showed on scan_out[10].

Scan outputs. scan_out carried functional register values at speed in the functional modes, and four
of them missed their half-period budget by up to 0.37 ns. Each scan output is now ANDed with scan_en,
in the RTL for the partition chains and at stitching for the top chains, so it is low outside shift.

Setup in the complex unit. The stage-2 registers of the three multipliers were 0.42 ns late after the
ECO of the first rebuild, on a path through the radix-8 Booth rows, the Dadda tree and a ripple final
sum. The final sum now runs through the Sklansky adder that the partition's lanes use. With the
triple and the pre-addition on prefix adders as well, the top's own logic came to about 46,200 cells,
over the size limit of 45,000, so those two stay ripple chains.

Correlation. The flow's extraction is the nominal one. Sign-off scales the capacitance by 1.12 at the
slow corner and 0.88 at the fast one. The ECO and the final timing now read scaled copies for each
corner (``RC_CORNER_SCALE``). On the backend-2 layout this gave the solver's worst path at -0.275 ns,
as sign-off did.

Power grid. The VSS taps sat over the stack only, and the column's ground current crossed to them
through the channels, for 7.74% of drop. VSS now runs the whole width at each edge, with two of its
three taps in the column. The column's TopMetal1 straps are 10 um wide instead of 5, since they alone
carry the column's current vertically (VDD was 1.08%). Taps are snapped to a 10 nm grid.

Table SRAM. The router left shorts where signals crossed the SRAM on Metal2 to Metal4 between its
supply pins, and spacing errors on TopMetal1 where wires dropped to Metal5 between the SRAM grid's
straps. Metal2 to Metal5 are now obstructed over the SRAM above its pin row, and a 30 um channel
without cells separates it from the east edge.
