`timescale 1ns/1ps
// Dumps the nets of GLITCH_SCOPE over the windows given as +glitch_windows=FROM:TO,FROM:TO (ns) and
// ends the run 2 ns after the last one, which must come before the bench's own end. The margin lets a
// capture of the inputs run past the last window.
module glitch_dump;
  string windows;
  string dump;
  real   from_ns[$];
  real   to_ns[$];

  initial begin
    int position;
    int comma;
    real from;
    real to;
    if (!$value$plusargs("glitch_windows=%s", windows) || !$value$plusargs("glitch_dump=%s", dump)) begin
      $fatal(1, "+glitch_windows and +glitch_dump are needed");
    end
    position = 0;
    while (position < windows.len()) begin
      comma = position;
      while (comma < windows.len() && windows[comma] != ",") comma++;
      if ($sscanf(windows.substr(position, comma - 1), "%f:%f", from, to) != 2 || to <= from) begin
        $fatal(1, "cannot read the window '%s'", windows.substr(position, comma - 1));
      end
      from_ns.push_back(from);
      to_ns.push_back(to);
      position = comma + 1;
    end

    $dumpfile(dump);
    $dumpvars(1, `GLITCH_SCOPE);
    $dumpoff;
    foreach (from_ns[window]) begin
      #(from_ns[window] - $realtime);
      $dumpon;
      $display("GLITCH window %0d on at %0.3f ns", window, $realtime);
      #(to_ns[window] - $realtime);
      $dumpoff;
      $display("GLITCH window %0d off at %0.3f ns", window, $realtime);
    end
    #2;

`ifndef GLITCH_REPLAY
    // the bench counts its own errors, and a run cut short here must have none so far
    if (tb_seoul_trk.errors != 0) begin
      $fatal(1, "the bench counted %0d errors before %0.3f ns", tb_seoul_trk.errors, $realtime);
    end
`endif
    $display("GLITCH DONE at %0.3f ns", $realtime);
    $finish;
  end
endmodule

`ifndef GLITCH_REPLAY
bind tb_seoul_trk glitch_dump glitch_dump ();
`endif
