// End of a vtlb whose vu_req_ready is unknown after reset. The self-test puts
// the top's port list and a '0 for every other output ahead of it.
  assign vu_req_ready = 1'bx;
endmodule
