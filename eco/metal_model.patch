diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 20:04:01.655907963 +0000
+++ b/model/gen_cases.py	2026-12-26 20:10:07.777446634 +0000
@@ -357,6 +357,18 @@
         assert later >= STATUS_MARGIN, f"{case.name}: STATUS access at beat {operation.beat} too close to an error"
 
 
+def check_status_alongside(case):
+    """The bench runs the operations at a reset beat with in_first alongside that beat when all of
+    them are reads, so busy there depends on the order of the reads."""
+    for operation in case.operations:
+        if operation.address != STATUS or operation.kind != READ or operation.beat == len(case.beats):
+            continue
+        beat = case.beats[operation.beat]
+        if beat.reset and beat.first and not beat.last:
+            assert any(other.kind != READ for other in case.operations if other.beat == operation.beat), \
+                f"{case.name}: STATUS read alongside the in_first beat {operation.beat} after a reset"
+
+
 def vertical_edges(strip, y):
     """Pixels of line y that take colour from a neighbour on another line."""
     height = len(strip.pixels)
@@ -434,6 +446,7 @@
 def finish(case):
     result = model.run_case(case.beats, case.operations)
     check_status_margin(case, result)
+    check_status_alongside(case)
     check_trapping(case, result)
     check_switching(case, result)
     reads = iter(result.reads)
@@ -477,7 +490,7 @@
 def radius1():
     case = Case("radius1", 103)
     case.program(radius=1, threshold=20, band=12)
-    case.strip(3)
+    case.strip(3, during={2: lambda: case.read(STATUS)})
     case.program(radius=1, threshold=48, band=0, intensity=160, weights=(0x70, 0x40, 0x18, 0xF0))
     case.strip(1)
     case.program(radius=1, threshold=8, band=40, intensity=256, weights=(0x50, 0x60, 0x20, 0xFF))
@@ -631,6 +644,12 @@
     case.strip(2, delay=1100, during={500: lambda: case.write(FLUSH_IDLE, 16)})
     case.strip(1, delay=300)
     case.read(FLUSH_IDLE)
+
+    # One-line strips that each find the block idle. The gaps step by one cycle, so that a STATUS
+    # poll every four cycles meets busy's rise and fall at every phase.
+    case.write(FLUSH_IDLE, 0)
+    for gap in range(2400, 2404):
+        case.strip(1, delay=gap)
     return case
 
 
@@ -662,12 +681,11 @@
     # reset during the strip's flush wait, on the next strip's in_first beat
     case.idle(30)
     case.reset()
-    case.read(STATUS)
     case.read(INTENSITY)
     case.read(THRESHOLD)
     lines = case.image(3)
     cut = 2 * LINE_BEATS + 300
-    case.send(lines, stop=cut, last=False)
+    case.send(lines, stop=cut, last=False, during={2: lambda: case.read(STATUS)})
 
     # reset early in a line with output in flight; source resumes and starts a new strip mid-line
     case.reset()
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 20:04:01.656362796 +0000
+++ b/model/test_model.py	2026-12-26 20:09:46.236873462 +0000
@@ -68,8 +68,35 @@
 
 
 def test_identification():
-    assert model.RegisterFile().read(ID) == 0x5452_0210
-    assert model.RegisterFile(12).read(ID) == 0x5452_020C
+    assert model.RegisterFile().read(ID) == 0x5452_0310
+    assert model.RegisterFile(12).read(ID) == 0x5452_030C
+
+
+def test_busy():
+    # a strip with a stray in_last, a good one-line strip, dropped beats, and a reset
+    stray = [Beat(0, first=True)] + [Beat(0)] * 9 + [Beat(0, last=True)]
+    beats = stray + one_line({}) + [Beat(0)] * 3 + [Beat(0, reset=True)] + [Beat(0)]
+    second = len(stray)
+    reset = len(beats) - 2
+
+    def status_read(beat):
+        return model.run_case(beats, [Operation(beat, READ, STATUS)]).reads[0]
+
+    assert status_read(0) == 0
+    assert status_read(2) == 2
+    assert status_read(second + 2) == 3
+    assert status_read(second + LINE_BEATS - 1) == 3
+    assert status_read(reset) == 0
+    assert status_read(reset + 1) == 0
+    assert model.run_case(beats[:reset], [Operation(reset, READ, STATUS)]).reads == [1]
+
+    # the lag after an in_first transfer, and a closed strip's output, are cycle timing
+    for beat in (1, second, second + 1, reset - 1):
+        try:
+            status_read(beat)
+        except ValueError:
+            continue
+        raise AssertionError(f"STATUS read at beat {beat} was predicted")
 
 
 def test_radius_off():
diff -ruN -x __pycache__ a/model/trap_model.py b/model/trap_model.py
--- a/model/trap_model.py	2026-12-26 20:04:01.656586736 +0000
+++ b/model/trap_model.py	2026-12-26 20:09:37.324985702 +0000
@@ -1,6 +1,7 @@
 """Reference model of the trapping engine as seen at its pixel and register ports.
 
-Whole strips are computed functionally, without cycle timing."""
+Whole strips are computed functionally, without cycle timing. Operations listed after the last
+beat run once the last output beat has left."""
 
 import sys
 from dataclasses import dataclass, field
@@ -22,7 +23,7 @@
 
 # NEIGHBORS of the built block
 NEIGHBORS = 16
-ID_BASE = 0x5452_0200
+ID_BASE = 0x5452_0300
 
 # register operations in reg.hex
 WRITE = 1
@@ -252,6 +253,7 @@
         self.output = []
         self.framing_errors = []
         self.in_strip = []
+        self.output_owed = False
 
     def take(self, index, beat):
         if beat.first:
@@ -276,7 +278,18 @@
         self.registers.flag_framing_error()
         self.framing_errors.append(index)
 
+    def busy(self):
+        """STATUS[1] before the next beat, or None where cycle timing decides it.
+
+        busy rises two edges after the in_first transfer, so a read between a strip's first and
+        second beat can see either value. Once a strip has closed, its output leaves at a time that
+        depends on the sink, the flush and the next strip."""
+        if self.strip is not None:
+            return True if len(self.strip.beats) > 1 else None
+        return None if self.output_owed else False
+
     def close(self):
+        self.output_owed = True
         data = self.strip.trap(self.neighbors)
         last = len(data) - 1
         self.output.extend(OutputBeat(word, i == 0, i == last) for i, word in enumerate(data))
@@ -292,6 +305,7 @@
             self.output.extend(OutputBeat(word, i == 0, False) for i, word in enumerate(data[:sent]))
             self.strips.append(self.strip)
             self.strip = None
+        self.output_owed = False
         self.output.append(RESET_MARKER)
 
 
@@ -332,7 +346,13 @@
 
     def perform(operation):
         if operation.kind == READ:
-            reads.append(registers.read(operation.address))
+            value = registers.read(operation.address)
+            if operation.address == STATUS:
+                busy = ingest.busy()
+                if busy is None:
+                    raise ValueError(f"STATUS read at beat {operation.beat}: busy depends on cycle timing there")
+                value |= int(busy) << 1
+            reads.append(value)
         else:
             registers.write(operation.address, operation.data)
 
@@ -346,6 +366,7 @@
         ingest.take(index, beat)
         while pending and pending[0].beat == index:
             perform(pending.pop(0))
+    ingest.output_owed = False
     for operation in pending:
         perform(operation)
 
