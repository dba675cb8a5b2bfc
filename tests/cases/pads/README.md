# Pad path cases

clean.sdf and clean.json are cut from a place and route of host_bus alone
on the project's particle-bus pins, with every bus register in its pin's
I/O logic. The probe design and the script that cut the files are not in
the tree. The bad cases differ from the clean one as listed below, and each
must fail scripts/pad_paths.py (make check-pad-paths,
tests/scripts/test_pad_paths.py).

| Case | Change from the clean case |
|------|----------------------------|
| fabric.sdf | pb_write reaches its capture register through a fabric LUT (t_in 2.100 ns) |
| fabric_output.sdf | the output register of pb_data[3] is a fabric flip-flop |
| no_path.sdf | pb_read has no path from its pad to a register |
| unparsed.sdf | a PATHPULSE construct that the reader does not know |
| missing_pin.json | pb_first has no pad cell |
| budget.rst | the bus budget with t_out and t_fwd at the same maximum |
