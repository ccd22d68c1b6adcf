Boundary flags in the decision record: frame_start (bit 15) and row_end (bit 22) are issued from the
decision buffer's entries, emitted by the model and checked by the bench against the descriptors.

--- a/rtl/skip_classifier.sv
+++ b/rtl/skip_classifier.sv
@@ -142,8 +142,9 @@
   // ---------------------------------------------------------------------------
   // Record register
   // ---------------------------------------------------------------------------
-  // Bits 15, 22 and 23 are reserved in the issued record. In the buffer they
-  // carry the frame start, row end and last row flags for the scheduler.
+  // Bit 23 is reserved in the issued record. In the buffer it carries the
+  // last row flag for the scheduler, beside the frame start and row end
+  // flags that the record also issues.
   always_ff @(posedge clk) begin
     record_valid <= core_reset_n & result_valid;
   end
--- a/rtl/wavefront_scheduler.sv
+++ b/rtl/wavefront_scheduler.sv
@@ -50,7 +50,7 @@
   localparam int          BIT_TAG         = 20;
   localparam int          BIT_ROW_END     = 22;
   localparam int          BIT_LAST_ROW    = 23;
-  localparam logic [63:0] ISSUE_MASK      = 64'hFFFF_3F7F_FF3E_7F7F;
+  localparam logic [63:0] ISSUE_MASK      = 64'hFFFF_3F7F_FF7E_FF7F;
 
   logic [7:0]   grant_address;
   logic [255:0] busy;
--- a/model/skip_model.py
+++ b/model/skip_model.py
@@ -133,11 +133,13 @@
 class Decision:
     ctu_x: int
     ctu_y: int
+    frame_start: bool
     check: bool
     skip: bool
     pred_valid: bool
     frame_end: bool
     frame_tag: int
+    row_end: bool
     classes: Tuple[int, int, int, int]
     best_dx: int
     best_dy: int
@@ -147,11 +149,13 @@
         class_bits = sum((c & 3) << (2 * q) for q, c in enumerate(self.classes))
         return ((self.ctu_x & 0x7F)
                 | (self.ctu_y & 0x7F) << 8
+                | int(self.frame_start) << 15
                 | int(self.check) << 16
                 | int(self.skip) << 17
                 | int(self.pred_valid) << 18
                 | int(self.frame_end) << 19
                 | (self.frame_tag & 3) << 20
+                | int(self.row_end) << 22
                 | class_bits << 24
                 | (self.best_dx & 0x7F) << 32
                 | (self.best_dy & 0x3F) << 40
@@ -416,9 +420,10 @@
                     frame.misses += 1
             frame_end = descriptor.last_row and descriptor.row_end
             frame.end_issued |= frame_end
-            records.append((Decision(ctu_x=x, ctu_y=y, check=check, skip=skip,
-                                     pred_valid=result.pred_valid, frame_end=frame_end,
-                                     frame_tag=frame.tag, classes=classes,
+            records.append((Decision(ctu_x=x, ctu_y=y, frame_start=descriptor.frame_start,
+                                     check=check, skip=skip, pred_valid=result.pred_valid,
+                                     frame_end=frame_end, frame_tag=frame.tag,
+                                     row_end=descriptor.row_end, classes=classes,
                                      best_dx=result.best_dx, best_dy=result.best_dy,
                                      best_sad=result.best_sad), result))
         return records
--- a/tb/skip_predictor_tb.sv
+++ b/tb/skip_predictor_tb.sv
@@ -431,6 +431,7 @@
     int           pred_sad;
     int           best_sad;
     logic [63:0]  record;
+    logic [1:0]   flags;
     word        = record_mem[r];
     skip_level  = scaled(skip_threshold, fr_scale[f]);
     split_level = scaled(split_threshold, fr_scale[f]);
@@ -449,14 +450,17 @@
     end
     skip  = classes == 8'h00;
     check = skip && ((fr_skips[f] + 1) % fr_interval[f] == 0);
+    flags  = descriptor_flags(r);
     record = 64'h0;
     record[6:0]   = word[6:0];
     record[14:8]  = word[14:8];
+    record[15]    = flags[0];
     record[16]    = check;
     record[17]    = skip;
     record[18]    = word[18];
     record[19]    = word[19];
     record[21:20] = fr_tag[f];
+    record[22]    = flags[1];
     record[31:24] = classes;
     record[38:32] = word[38:32];
     record[45:40] = word[45:40];
@@ -465,11 +469,11 @@
   endfunction
 
   function automatic string record_text(input logic [63:0] record);
-    return $sformatf("(%0d,%0d) chk %0d skip %0d pv %0d end %0d tag %0d cls %0d%0d%0d%0d best (%0d,%0d) sad %0d rsv %0h",
-                     record[6:0], record[14:8], record[16], record[17], record[18], record[19],
-                     record[21:20], record[25:24], record[27:26], record[29:28], record[31:30],
+    return $sformatf("(%0d,%0d) start %0d chk %0d skip %0d pv %0d end %0d tag %0d row end %0d cls %0d%0d%0d%0d best (%0d,%0d) sad %0d rsv %0h",
+                     record[6:0], record[14:8], record[15], record[16], record[17], record[18], record[19],
+                     record[21:20], record[22], record[25:24], record[27:26], record[29:28], record[31:30],
                      $signed(record[38:32]), $signed(record[45:40]), record[63:48],
-                     {record[47:46], record[39], record[23:22], record[15], record[7]});
+                     {record[47:46], record[39], record[23], record[7]});
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -1101,6 +1105,56 @@
                status_threshold_mask[15:0] == 16'hFFFF);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Boundary flags
+  // ---------------------------------------------------------------------------
+  int fr_rows          [MAX_FRAMES];
+  int fr_width         [MAX_FRAMES];
+  int fr_starts_seen   [MAX_FRAMES];
+  int fr_row_ends_seen [MAX_FRAMES];
+
+  // frame_start and row_end of a record, taken from the descriptor that the
+  // bench drove for its CTU: {row_end, frame_start}
+  function automatic logic [1:0] descriptor_flags(input int r);
+    int d;
+    d = record_desc[r];
+    return d < 0 ? 2'b00 : {desc_mem[d][19], desc_mem[d][16]};
+  endfunction
+
+  task automatic check_boundary_flags(input int f);
+    int         d;
+    logic [1:0] flags;
+    d     = record_desc[record_index];
+    flags = descriptor_flags(record_index);
+    if (d < 0) begin
+      fail($sformatf("record %0d of frame %0d: no descriptor for its CTU, got %s", record_index, f,
+                     record_text(dec_data)));
+    end else if (dec_data[15] !== flags[0] || dec_data[22] !== flags[1]) begin
+      fail($sformatf("record %0d: frame_start %b row_end %b, descriptor %0d of CTU (%0d,%0d) gives %b %b; got %s",
+                     record_index, dec_data[15], dec_data[22], d, desc_mem[d][6:0], desc_mem[d][14:8],
+                     flags[0], flags[1], record_text(dec_data)));
+    end
+    if (dec_data[15] === 1'b1) begin
+      fr_starts_seen[f]++;
+    end
+    if (dec_data[22] === 1'b1) begin
+      fr_row_ends_seen[f]++;
+    end
+    if (segment > 0 && record_index == segment_first_record[segment]) begin
+      $display("first record after the core reset, of frame %0d: %s", f, record_text(dec_data));
+    end
+
+    // One frame start per frame and one row end per row, by its geometry
+    if (record_mem[record_index][19]) begin
+      $display("frame %0d: rows %0d, CTUs per row %0d, records with frame_start %0d, with row_end %0d", f,
+               fr_rows[f], fr_width[f], fr_starts_seen[f], fr_row_ends_seen[f]);
+      if (fr_starts_seen[f] != 1 || fr_row_ends_seen[f] != fr_rows[f]) begin
+        fail($sformatf("frame %0d ends with %0d records with frame_start and %0d with row_end, not 1 and %0d",
+                       f, fr_starts_seen[f], fr_row_ends_seen[f], fr_rows[f]));
+      end
+    end
+  endtask
+
   task automatic check_record();
     int          f;
     bit          skip;
@@ -1115,6 +1169,7 @@
     if (!fr_started[f]) begin
       fail($sformatf("record %s of frame %0d before its frame started", record_text(dec_data), f));
     end
+    check_boundary_flags(f);
     if (frame_racing(f)) begin
       expected = race_record(record_index, f, skip, check);
     end else begin
@@ -1805,6 +1860,23 @@
         end
       end
     end
+
+    // Rows and width of each frame
+    for (int g = 0; g < MAX_FRAMES; g++) begin
+      fr_rows[g]          = 0;
+      fr_width[g]         = 0;
+      fr_starts_seen[g]   = 0;
+      fr_row_ends_seen[g] = 0;
+    end
+    for (int k = 0; k < n_desc; k++) begin
+      f = desc_frame[k];
+      if (int'(desc_mem[k][14:8]) >= fr_rows[f]) begin
+        fr_rows[f] = int'(desc_mem[k][14:8]) + 1;
+      end
+      if (int'(desc_mem[k][6:0]) >= fr_width[f]) begin
+        fr_width[f] = int'(desc_mem[k][6:0]) + 1;
+      end
+    end
   endtask
 
   task automatic print_figures();
