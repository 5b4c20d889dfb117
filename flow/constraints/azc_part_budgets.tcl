# Morbihan-AZC partition, port budgets

# Each budget is the top's port budget or register placement plus the top's own
# cells and wire between the top port or register and the partition pin.
#   in_ ports       top channel port, 3.9 ns, plus 0.5 ns for the port buffer, the
#                   west-margin AND gate and 30 um of wire
#   seq_, wt_,      top registers in the east column, fanned out to four stacked
#   rst_n           partitions over up to 1.3 mm of buffered wire, 2.5 ns
#   psum_, tile_    AND clamp beside the east edge and up to 1.3 mm of wire to the
#                   sum registers at mid-height, 3.0 ns
#   scan_, test_    top test port at half the period, 4.35 ns, plus 1.15 ns of wire
#                   from the south edge
# In shift every top port has 8 ns, and 2 ns are added for the top's wire.
set port_budgets {
  func {
    {in_valid in_data[*]}            {in 4.4}
    in_ready                         {out 4.4}
    {seq_* wt_* rst_n}               {in 2.5}
    {psum_* tile_*}                  {out 3.0}
    {scan_in[*] scan_en test_mode}   {in 5.5}
    {scan_out[*]}                    {out 5.5}
  }
  shift {
    {in_valid in_data[*] seq_* wt_* rst_n scan_in[*] scan_en test_mode} {in 10.0}
    {in_ready psum_* tile_* scan_out[*]}                                {out 10.0}
  }
}
