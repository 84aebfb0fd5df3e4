// -----------------------------------------------------------------------------
// sga_scoreboard_pkg.sv    Output link scoreboard
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package sga_scoreboard_pkg;

  import sga_ref_pkg::*;
  import sga_frame_pkg::*;

  class sga_scoreboard;

    sga_frame pending [$];
    sga_frame current;
    int       index;
    longint   beats_checked;
    int       frames_complete;
    int       frames_cut;

    function new();
      current         = null;
      index           = 0;
      beats_checked   = 0;
      frames_complete = 0;
      frames_cut      = 0;
    endfunction

    function void expect_frame(sga_frame frame);
      pending.push_back(frame);
    endfunction

    // -------------------------------------------------------------------------
    // Frame boundaries
    // -------------------------------------------------------------------------

    function void close(string reason);
      sga_frame frame;
      if (current == null)
        return;
      frame = current;
      current = null;
      frames_cut++;
      if (frame.mode == MODE_EXACT)
        fail($sformatf("output of frame %s ended after %0d of %0d beats (%s)",
                       frame.name, frame.received, frame.output_beats(), reason));
      else if (frame.received < frame.minimum)
        fail($sformatf("output of frame %s ended after %0d beats, at least %0d expected (%s)",
                       frame.name, frame.received, frame.minimum, reason));
      else if (frame.whole_pixels && frame.received % frame.beats_per_pixel() != 0)
        fail($sformatf("output of frame %s ended inside a pixel after %0d beats (%s)",
                       frame.name, frame.received, reason));
      else
        note($sformatf("output of frame %s cut after %0d of %0d beats (%s)",
                       frame.name, frame.received, frame.output_beats(), reason));
    endfunction

    function void core_reset();
      close("core reset");
    endfunction

    function sga_frame select(logic [1:0] number, logic near);
      sga_frame frame;
      while (pending.size() > 0) begin
        frame = pending.pop_front();
        if (frame.mode == MODE_ABSENT) begin
          note($sformatf("frame %s dropped as expected", frame.name));
          continue;
        end
        if (frame.mode == MODE_PREFIX && frame.minimum == 0
            && (number !== frame.number[1:0] || near !== frame.near)) begin
          note($sformatf("frame %s left no output", frame.name));
          continue;
        end
        return frame;
      end
      fail($sformatf("output frame with number %0d and near %0d arrived, but no frame is expected",
                     number, near));
      return null;
    endfunction

    // -------------------------------------------------------------------------
    // Output beats
    // -------------------------------------------------------------------------

    // Checks one transferred beat and returns its frame and index
    function sga_frame accept(logic first, logic [1:0] number, logic near, logic [63:0] data,
                              longint cycle, output int beat);
      sga_frame    frame;
      logic [63:0] expected;
      int          wrong;
      beat = -1;
      if (first === 1'b1) begin
        close("next frame started");
        frame = select(number, near);
        if (frame == null)
          return null;
        current           = frame;
        index             = 0;
        frame.started     = 1;
        frame.first_cycle = cycle;
      end else if (first !== 1'b0) begin
        fail($sformatf("disp_first is %b on a transferred beat", first));
        return null;
      end else if (current == null) begin
        fail($sformatf("output beat without disp_first outside a frame (number %0d, data %h)",
                       number, data));
        return null;
      end
      frame = current;

      if (number !== frame.number[1:0] || near !== frame.near)
        fail($sformatf("%s: disp_frame %0d disp_near %0d, expected %0d and %0d",
                       frame.describe(index, 0), number, near, frame.number, frame.near));

      expected = frame.output_beat(index);
      wrong    = 0;
      for (int k = 0; k < 8; k++) begin
        if (data[8*k +: 8] !== expected[8*k +: 8]) begin
          wrong++;
          note($sformatf("MISMATCH %s: expected %0d, got %0d",
                         frame.describe(index, 8 * (index % frame.beats_per_pixel()) + k),
                         expected[8*k +: 8], data[8*k +: 8]));
        end
      end
      if (wrong > 0)
        fail($sformatf("frame %s beat %0d: %0d of 8 disparities wrong (expected %h, got %h)",
                       frame.name, index, wrong, expected, data));

      beat              = index;
      index++;
      frame.received    = index;
      frame.last_cycle  = cycle;
      beats_checked++;
      if (index == frame.output_beats()) begin
        frame.complete = 1;
        frames_complete++;
        current = null;
        note($sformatf("frame %s complete, %0d beats", frame.name, frame.received));
      end
      return frame;
    endfunction

    // -------------------------------------------------------------------------
    // End of run
    // -------------------------------------------------------------------------

    function void finish();
      if (current != null && current.mode == MODE_EXACT)
        fail($sformatf("frame %s incomplete at the end: %0d of %0d beats",
                       current.name, current.received, current.output_beats()));
      else if (current != null && current.received < current.minimum)
        fail($sformatf("frame %s has %0d beats at the end, at least %0d expected",
                       current.name, current.received, current.minimum));
      foreach (pending[i]) begin
        if (pending[i].mode == MODE_EXACT || pending[i].minimum > 0)
          fail($sformatf("frame %s expected but never output", pending[i].name));
      end
      $display("BENCH checked %0d output beats in %0d complete frames",
               beats_checked, frames_complete);
    endfunction

  endclass

endpackage
