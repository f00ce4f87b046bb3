Counter clear (release 1.1), reference model: register legality with writes
to PERR_COUNT and ILLEGAL_COUNT allowed, the count of one clk_sch edge, and a
count by edge for reads at known edges.
--- a/model/pcs_ref_pkg.sv
+++ b/model/pcs_ref_pkg.sv
@@ -48,6 +48,25 @@ package pcs_ref_pkg;
     return $sformatf("PC%0d BG%0d BA%0d", b / 16, (b / 4) % 4, b % 4);
   endfunction
 
+  // registers a configuration packet may name, and those it may write
+  function automatic bit register_exists(input logic [7:0] address);
+    return address <= REG_DATA_DRAIN || (address >= REG_TIMING_HI && address < REG_TIMING_HI + NUM_TIMING) ||
+           (address >= REG_TIMING_LO && address < REG_TIMING_LO + NUM_TIMING);
+  endfunction
+
+  // A write to PERR_COUNT or ILLEGAL_COUNT is legal and clears the count.
+  function automatic bit register_writable(input logic [7:0] address);
+    return register_exists(address) && address != REG_ID && address != REG_STATUS;
+  endfunction
+
+  // One clk_sch edge of PERR_COUNT or ILLEGAL_COUNT. A clearing write keeps
+  // the events of its own edge, and the count saturates at 0xFFFF.
+  function automatic logic [15:0] count_next(input logic [15:0] count, input bit clear, input int events);
+    longint sum;
+    sum = (clear ? 64'd0 : longint'(count)) + longint'(events);
+    return sum > 64'hFFFF ? 16'hFFFF : sum[15:0];
+  endfunction
+
   // HBM3 channel. Positions count command clocks, cycle c slot s being 2c+s,
   // and an activate is timed from its ACT slot.
   class pcs_ref_channel;
@@ -417,6 +436,59 @@ package pcs_ref_pkg;
     endfunction
   endclass
 
+  // An event count by clk_sch edge. Events and clearing writes are entered
+  // with the edge at which they act, and a read gives the count before its
+  // own edge. Reads must come in edge order, because each one folds the
+  // edges before it into the count.
+  class pcs_ref_count;
+    logic [15:0] value;
+    int events [longint];
+    bit clears [longint];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      value = '0;
+      events.delete();
+      clears.delete();
+    endfunction
+
+    function void count(longint at, int number);
+      if (events.exists(at)) begin
+        events[at] += number;
+      end else begin
+        events[at] = number;
+      end
+    endfunction
+
+    function void clear(longint at);
+      clears[at] = 1;
+    endfunction
+
+    function logic [15:0] value_before(longint at);
+      longint edges [$];
+      foreach (events[e]) begin
+        if (e < at) begin
+          edges.push_back(e);
+        end
+      end
+      foreach (clears[e]) begin
+        if (e < at && !events.exists(e)) begin
+          edges.push_back(e);
+        end
+      end
+      edges.sort();
+      foreach (edges[i]) begin
+        value = count_next(value, clears.exists(edges[i]), events.exists(edges[i]) ? events[edges[i]] : 0);
+        events.delete(edges[i]);
+        clears.delete(edges[i]);
+      end
+      return value;
+    endfunction
+  endclass
+
   // one accepted request
   typedef struct {
     longint order;
