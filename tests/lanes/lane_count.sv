// Lane count of the chip under the bench, given to both tops on the command line.
module lane_count;

  parameter int MAC_LANES = 2;

  defparam sirsalis_tb.dut.u_core.MAC_LANES = MAC_LANES;

endmodule
