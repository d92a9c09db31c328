macro_clock_lead           macro clock pins lead the earliest arrival at their input registers by 34.4 to 66.7 ps at FF, mean 52.4 ps (eco1-1 trial l), against about 44 ps; release 1.2's tree, which the ECO keeps, sets the spread (34.1 to 66.1 ps on final-39b), the macro inputs need no delay cell
view_timing:*:*:cmd_ready:hold     the timing models read cmd_ready hold 12.2 to 12.4 ps above flat timing at SS and 6.8 to 6.9 ps at FF in both modes (eco1-1 trial l), against 1%; pessimistic at the chip
