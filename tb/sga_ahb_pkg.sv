// -----------------------------------------------------------------------------
// sga_ahb_pkg.sv    AHB-Lite transfer record for the testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package sga_ahb_pkg;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [2:0] HSIZE_BYTE    = 3'b000;
  localparam logic [2:0] HSIZE_HALF    = 3'b001;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;
  localparam logic [2:0] HSIZE_DOUBLE  = 3'b011;

  class sga_ahb_transfer;

    // Address phase
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;

    // Response
    bit          done;
    bit          error;
    int          error_waits;
    int          waits;
    logic [31:0] rdata;
    longint      finish;
    longint      taken_cycle;
    longint      taken_edge;

    function new(bit select, logic [1:0] trans, bit write, logic [2:0] size,
                 logic [11:0] address, logic [31:0] wdata);
      this.select  = select;
      this.trans   = trans;
      this.write   = write;
      this.size    = size;
      this.address = address;
      this.wdata   = wdata;
      done         = 0;
      error        = 0;
      error_waits  = 0;
      waits        = 0;
      rdata        = '0;
      finish       = 0;
      taken_cycle  = 0;
      taken_edge   = -1;
    endfunction

    function bit active();
      return select && trans[1];
    endfunction

    function string describe();
      return $sformatf("%s of %03h (hsel %0d htrans %0d hsize %0d)",
                       write ? "write" : "read", address, select, trans, size);
    endfunction

  endclass

endpackage
