module cut_block (clock,
    data_in,
    data_out);
 input clock;
 input data_in;
 output data_out;

 wire held;

 HB1xp67_ASAP7_75t_L hold1 (.A(data_in),
    .Y(held));
 DFFHQNx1_ASAP7_75t_L stage (.CLK(clock),
    .D(held),
