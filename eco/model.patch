diff -ruN a/model/gb_model.py b/model/gb_model.py
--- a/model/gb_model.py	2026-12-20 19:26:59.853394541 +0000
+++ b/model/gb_model.py	2026-12-20 19:29:01.098361332 +0000
@@ -469,7 +469,9 @@
     from before the test must leave them entirely."""
     result = LogicResult()
     if block.seed == 0 or block.shifts == 0 or block.patterns == 0:
+        # The MISR seed is loaded before the block is judged, so it stays in the MISR.
         result.invalid = True
+        result.final = block.misr_seed
         return result
     if block.shifts < chains.length:
         raise ValueError("chains longer than a window leave unknown state in the signature")
@@ -549,3 +551,61 @@
             if result.fail:
                 outcome.result |= 1 << (16 + controller)
     return outcome
+
+
+# LT_SIGNATURE
+
+LT_SIGNATURE_BASE = 0x00A0
+
+OWNER_IDLE = 0
+OWNER_BOOT = 1
+OWNER_WINDOW = 2
+OWNER_SEQ = 3
+OWNER_MBIST = 4
+
+
+def lt_signature_offset(controller, high=False):
+    return LT_SIGNATURE_BASE + 8 * controller + (4 if high else 0)
+
+
+@dataclass
+class RegisterAnswer:
+    error: bool
+    data: int = 0
+
+
+class SignatureRegisters:
+    """LT_SIGNATURE of the four controllers. A controller's MISR outlives core
+    reset, but LT_STATUS.DONE does not, and the register reads 0 while DONE is
+    clear."""
+
+    def __init__(self):
+        self.done = [False] * NUM_CONTROLLERS
+        self.misr = [0] * NUM_CONTROLLERS
+
+    def core_reset(self):
+        self.done = [False] * NUM_CONTROLLERS
+
+    def dispatch(self, controller):
+        self.done[controller] = False
+
+    def finish(self, controller, result):
+        self.done[controller] = True
+        self.misr[controller] = result.final
+
+    def run(self, outcome):
+        for controller, result in outcome.logic.items():
+            self.dispatch(controller)
+            self.finish(controller, result)
+
+    def value(self, controller):
+        return self.misr[controller] if self.done[controller] else 0
+
+    def access(self, offset, write=False, owner=OWNER_IDLE):
+        controller = (offset - LT_SIGNATURE_BASE) // 8
+        if offset & 3 or not 0 <= controller < NUM_CONTROLLERS:
+            raise ValueError(f"offset {offset:#06x} is not an LT_SIGNATURE half")
+        if write or owner != OWNER_IDLE:
+            return RegisterAnswer(error=True)
+        value = self.value(controller)
+        return RegisterAnswer(error=False, data=value >> 32 if offset & 4 else value & 0xFFFFFFFF)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-20 19:26:59.853475963 +0000
+++ b/model/gen_cases.py	2026-12-20 19:48:34.093774240 +0000
@@ -15,6 +15,7 @@
 WORD_CAPTURE_FAULT = 2
 WORD_LT_STATUS = 4       # four words, one a controller
 WORD_COLLAR_FAULT = 8    # one word an engine, up to 16
+WORD_SIGNATURE = 24      # four words, LT_SIGNATURE of each dispatched controller
 
 FLAG_RUN_TIME = 1 << 48
 FLAG_FAIL_SECTION = 1 << 51
@@ -103,6 +104,10 @@
     words[WORD_CAPTURE_FAULT] = capture_fault_word(case.capture_fault, case.capture_fault_mask)
     for controller, status in outcome.lt_status.items():
         words[WORD_LT_STATUS + controller] = status | 0x1FFF << 32
+    signatures = gb.SignatureRegisters()
+    signatures.run(outcome)
+    for controller in outcome.logic:
+        words[WORD_SIGNATURE + controller] = signatures.value(controller)
     for engine, fault in case.collar_faults.items():
         words[WORD_COLLAR_FAULT + engine] = collar_fault_word(fault)
     for p in passes:
@@ -413,6 +418,39 @@
     write_case(short, out, head=0, expect_fault=False)
 
 
+def signature_cases(out, rng):
+    # Each controller passes, fails and reads an invalid block once over the
+    # three cases. An invalid block keeps a random MISR seed, which is what
+    # LT_SIGNATURE must then return.
+    length = 16
+    plans = {"signature_a": ("pass", "checkpoint", "seed", "pass"),
+             "signature_b": ("final", "shifts", "pass", "patterns"),
+             "signature_c": ("seed", "pass", "final", "checkpoint")}
+    for name, plan in plans.items():
+        case = Case(name, chain_length=length)
+        case.entries(0, [gb.logic_entry(k + 1, k, 0) for k in range(4)] + [gb.end_entry()])
+        for k, kind in enumerate(plan):
+            test = block(rng, 16 + 3 * k, 4 + 5 * k, 2, 2, length, mask_density=0.1)
+            if kind == "checkpoint":
+                test.checkpoints[0] ^= 1 << (11 * k + 3)
+            elif kind == "final":
+                test.final ^= 1 << (13 * k + 5)
+            elif kind in ("seed", "shifts", "patterns"):
+                setattr(test, kind, 0)
+            case.block(k, 0, test)
+        outcome = write_case(case, out, head=0, run_time=name == "signature_b", expect_fault=False)
+        assert [outcome.logic[k].invalid for k in range(4)] == [kind in ("seed", "shifts", "patterns")
+                                                               for kind in plan], name
+        assert [outcome.logic[k].fail for k in range(4)] == [kind != "pass" for kind in plan], name
+
+    # Long enough on every controller for a core reset to cut all four tests.
+    cut = Case("signature_cut", chain_length=length)
+    cut.entries(0, [gb.logic_entry(k + 1, k, 0) for k in range(4)] + [gb.end_entry()])
+    for k in range(4):
+        cut.block(k, 0, block(rng, 32, 24, 0, 0, length))
+    write_case(cut, out, head=0, run_time=True, expect_fault=False)
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench's case files.")
     parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent
@@ -421,7 +459,7 @@
     Path(args.out).mkdir(parents=True, exist_ok=True)
     rng = random.Random(0x6B15)
     for make in (workload, boot_cases, register_cases, sequencing_cases, fail_log_cases,
-                 logic_cases, macro_bist_cases, reset_cases):
+                 logic_cases, macro_bist_cases, reset_cases, signature_cases):
         make(args.out, rng)
 
 
--- a/tests/test_model.py	2026-12-20 19:26:59.856179003 +0000
+++ b/tests/test_model.py	2026-12-20 19:33:54.719984010 +0000
@@ -146,3 +146,82 @@
     entries = [gb.march_entry(1, 0, 0, 7), gb.wait_entry(2), gb.march_entry(3, 1, 0, 7),
                gb.end_entry()]
     assert [p.group for p in gb.walk(entries, 0).passes()] == [0, 1]
+
+
+# LT_SIGNATURE
+
+def test_invalid_block_keeps_misr_seed():
+    block = gb.ParameterBlock(seed=0x77, shifts=0, patterns=3, interval=0, checkpoints=[],
+                              misr_seed=0x0123_4567_89AB_CDEF)
+    result = gb.logic_test(block, gb.CpuChains(8))
+    assert result.invalid and result.final == 0x0123_4567_89AB_CDEF
+    assert result.status() == 0x1300
+
+
+def test_signature_offsets():
+    assert [gb.lt_signature_offset(k) for k in range(4)] == [0xA0, 0xA8, 0xB0, 0xB8]
+    assert gb.lt_signature_offset(3, high=True) == 0xBC
+    with pytest.raises(ValueError):
+        gb.SignatureRegisters().access(0xC0)
+    with pytest.raises(ValueError):
+        gb.SignatureRegisters().access(0xA2)
+
+
+def test_signature_after_pass_fail_and_invalid():
+    stores = [[0] * gb.SEED_WORDS for _ in range(4)]
+    blocks = [gb.signed_block(0x1357 + k, 16, 3, 1, 3, 16, misr_seed=0xA5 << (8 * k))
+              for k in range(3)]
+    blocks[1].final ^= 1 << 40
+    blocks[2].patterns = 0
+    for k, block in enumerate(blocks):
+        stores[k][:len(block.words())] = block.words()
+    entries = [gb.logic_entry(k + 1, k, 0) for k in range(3)] + [gb.end_entry()]
+    outcome = gb.run_sequence(entries, 0, stores)
+    registers = gb.SignatureRegisters()
+    registers.run(outcome)
+
+    assert registers.value(0) == blocks[0].final
+    assert registers.value(1) == blocks[1].final ^ 1 << 40
+    assert registers.value(2) == 0xA5 << 16
+    assert registers.value(3) == 0
+    assert [outcome.lt_status[k] >> 9 & 1 for k in range(3)] == [0, 1, 1]
+    high = registers.access(gb.lt_signature_offset(1, high=True))
+    low = registers.access(gb.lt_signature_offset(1))
+    assert not high.error and not low.error
+    assert high.data << 32 | low.data == registers.value(1)
+
+
+def test_signature_reads_zero_while_done_is_clear():
+    result = gb.LogicResult(final=0xFEED_0000_0000_BEEF)
+    registers = gb.SignatureRegisters()
+    assert registers.access(0xA8).data == 0
+    registers.finish(1, result)
+    assert registers.access(0xA8).data == 0xBEEF and registers.access(0xAC).data == 0xFEED_0000
+    registers.dispatch(1)
+    assert registers.access(0xA8).data == 0
+    registers.finish(1, result)
+    registers.core_reset()
+    assert registers.access(0xAC) == gb.RegisterAnswer(error=False, data=0)
+
+
+def test_signature_halves_across_core_reset():
+    registers = gb.SignatureRegisters()
+    registers.finish(0, gb.LogicResult(final=0x1111_2222_3333_4444))
+    assert registers.access(0xA0).data == 0x3333_4444
+    registers.core_reset()
+    assert registers.access(0xA4).data == 0
+
+
+@pytest.mark.parametrize("owner", [gb.OWNER_BOOT, gb.OWNER_SEQ, gb.OWNER_MBIST])
+def test_signature_refused_unless_idle(owner):
+    registers = gb.SignatureRegisters()
+    registers.finish(2, gb.LogicResult(final=5))
+    assert registers.access(0xB0, owner=owner).error
+    assert registers.access(0xB0, owner=gb.OWNER_IDLE) == gb.RegisterAnswer(error=False, data=5)
+
+
+def test_signature_write_is_an_error():
+    registers = gb.SignatureRegisters()
+    registers.finish(3, gb.LogicResult(final=7))
+    assert registers.access(0xB8, write=True).error
+    assert registers.value(3) == 7
