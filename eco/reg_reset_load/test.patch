--- a/tb/npu_tile_tb.sv
+++ b/tb/npu_tile_tb.sv
@@ -1516,6 +1516,68 @@
     clear_done(LAYER_DONE | LOAD_DONE);
     run_case_loads();
     run_loaded_layer();
+
+    // Start a layer in a filter load that runs on through a register reset
+    filter_load_register_reset();
+  endtask
+
+  // Register reset in a partition's filter load, and a LAYER_START before LOAD_BUSY falls
+  task automatic filter_load_register_reset();
+    logic [127:0] descriptor;
+    logic [1:0] response;
+    int release_cycle;
+    descriptor = case_rows[3];
+    if (descriptor[1:0] != 2'd1 || descriptor[95:64] < 8) begin
+      fail($sformatf("case %s: load 1 is not a filter image of 8 beats or more", case_name));
+    end
+
+    // Overwrite the filter image and the ofmap words, so that only this load and layer restore them
+    stage_pattern_beats(descriptor[95:64]);
+    run_load(descriptor[31:0], descriptor[95:64]);
+    stage_pattern_beats((case_ofmap_words + case_ofmap_base[0] + 1) / 2);
+    run_load(case_ofmap_base << 16, (case_ofmap_words + case_ofmap_base[0] + 1) / 2);
+
+    // Start the real filter load and hold the fabric after four beats
+    stage_case_beats(descriptor[63:32], descriptor[95:64]);
+    feed_hold = 1'b1;
+    load_begin(descriptor[31:0], descriptor[95:64]);
+    feed_hold = 1'b0;
+    while (feed_index < 4) begin
+      @(posedge core_clk);
+    end
+    feed_hold = 1'b1;
+    expect_status(LOAD_BUSY | LOAD_DONE | LAYER_BUSY, LOAD_BUSY, "filter load held before the register reset");
+
+    // Reset the register domain in mid-load
+    note($sformatf("register reset after %0d of %0d beats of the filter load of partition %0d", feed_index, feed_count,
+                   descriptor[5:4]));
+    register_reset(release_cycle);
+    configure_layer();
+    expect_status(LOAD_BUSY | LOAD_DONE | LAYER_BUSY, LOAD_BUSY, "LOAD_BUSY after the register reset in the filter load");
+
+    // Write LAYER_START while LOAD_BUSY still reads 1
+    axi_write(CTRL, LAYER_START, 4'hF, response);
+    if (response !== SLVERR) begin
+      fail($sformatf("LAYER_START after the register reset in a filter load got response %0d with LOAD_BUSY 1, expected SLVERR",
+                     response));
+    end
+    expect_status(START_ERROR | LAYER_BUSY | LAYER_DONE | LOAD_BUSY, START_ERROR | LOAD_BUSY,
+                  "START_ERROR after LAYER_START in the filter load");
+    expect_status_stays(LAYER_BUSY | LAYER_DONE | LOAD_BUSY | LOAD_DONE, LOAD_BUSY, 300,
+                        "no layer while the filter load is held");
+    clear_status(START_ERROR);
+    note($sformatf("LAYER_START after the register reset refused with SLVERR, %0d of %0d beats loaded", feed_index,
+                   feed_count));
+
+    // Let the load finish on the target that it latched
+    feed_hold = 1'b0;
+    load_end("filter load through the register reset");
+    expect_status(LAYER_BUSY | LAYER_DONE | START_ERROR, 0, "no layer after the filter load");
+
+    // Run the layer once LOAD_BUSY reads 0
+    irq_forbidden = 1'b0;
+    run_loaded_layer();
+    note("layer after the filter load matches the model");
   endtask
 
   // Random gaps on both streams and long stalls
