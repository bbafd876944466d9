diff -ruN a/model/gb_model.py b/model/gb_model.py
--- a/model/gb_model.py
+++ b/model/gb_model.py
@@ -609,3 +609,183 @@
             return RegisterAnswer(error=True)
         value = self.value(controller)
         return RegisterAnswer(error=False, data=value >> 32 if offset & 4 else value & 0xFFFFFFFF)
+
+
+# IDCODE (revision 4)
+# The VERSION field comes from tie cells, each pair a tie and a spare of the other value. In
+# revision 4 bits 0 and 1 are driven by their tie-low spares and bit 2 by its tie-high spare.
+
+IDCODE_PART = 0x047B001
+VERSION_TIES = {            # bit: (cell in use, its value)
+    0: ("u_spare_0", 0),
+    1: ("u_spare_1", 0),
+    2: ("u_spare_2", 1),
+    3: ("u_version_3", 0),
+}
+VERSION = sum(value << bit for bit, (_, value) in VERSION_TIES.items())
+IDCODE = VERSION << 28 | IDCODE_PART
+
+
+# REGISTER INTERFACE
+# The key, the watchdog, CFG, CTRL and the windows as the register bank executes them, one
+# execute step at a time. A transfer that the bridge answers itself (a transfer that is not a
+# word, or one made while the core is in reset or settling after it) never reaches the bank
+# and changes nothing. Revision 4: a write that the execute step refuses for the key (CFG,
+# CTRL or a store window while the interface is not writable) raises the configuration fault.
+
+REG_ID = 0x0000
+REG_KEY = 0x0004
+REG_CTRL = 0x0008
+REG_CFG = 0x000C
+REG_STATUS = 0x0010
+REG_RESULT = 0x0014
+WINDOW_BOOT_LIST = 0x0800
+WINDOW_RUN_LIST = 0x1000
+WINDOW_SEED = 0x1800
+WINDOW_LOG = 0x2800
+
+ID_VALUE = 0x47425354
+KEY_FIRST = 0x4B455931
+KEY_SECOND = 0x4B455932
+CFG_RESET = 0x100
+WATCHDOG_CYCLES = 4096
+CTRL_START = 0x1
+CTRL_CLEAR = 0x2
+
+STATUS_UNLOCKED = 5
+STATUS_CFG_FAULT = 8
+STATUS_START_REFUSED = 10
+
+KIND_NONE = "none"
+KIND_ID = "id"
+KIND_KEY = "key"
+KIND_CTRL = "ctrl"
+KIND_CFG = "cfg"
+KIND_READ_ONLY = "read-only"
+KIND_STORE = "store"             # 64-bit list or seed store window
+KIND_LOG = "log"                 # fail-log window and LT_SIGNATURE: read-only, read through the owner
+
+KEY_PROTECTED = (KIND_CFG, KIND_CTRL, KIND_STORE)
+
+
+def register_kind(offset, num_engines=NUM_ENGINES):
+    """The kind that the bank's decode gives a word address, with the store and word of a
+    window ((kind, store, word, high half))."""
+    block, word = offset >> 10, (offset >> 2) & 0xFF
+    if block == 0:
+        if word <= 5:
+            return ([KIND_ID, KIND_KEY, KIND_CTRL, KIND_CFG, KIND_READ_ONLY, KIND_READ_ONLY][word],
+                    None, 0, False)
+        if word >> 2 == 2 or word >> 2 == 8 or (word >> 4 == 1 and word & 0xF < num_engines):
+            return KIND_READ_ONLY, None, 0, False       # LT_STATUS, LOG_COUNT, DROP
+        if word >> 3 == 5:
+            return KIND_LOG, "signature", 0, bool(offset & 4)
+        return KIND_NONE, None, 0, False
+    if 2 <= block <= 9:
+        store = "boot" if block <= 3 else "run" if block <= 5 else f"seed{block - 6}"
+        return KIND_STORE, store, (offset >> 3) & (0x7F if block >= 6 else 0xFF), bool(offset & 4)
+    if 10 <= block <= 13:
+        return KIND_LOG, f"log{block - 10}", word, False
+    return KIND_NONE, None, 0, False
+
+
+class RegisterInterface:
+    """The register bank behind the AHB bridge. Each call of transfer() is one transfer; the
+    bank's execute step takes one core cycle, and idle() lets core cycles pass, which is all
+    that the watchdog counts. cfg_fault is the register; sys_fault[2] follows it one core
+    cycle later."""
+
+    def __init__(self, num_engines=NUM_ENGINES):
+        self.num_engines = num_engines
+        self.stores = {}
+        self.core_reset()
+
+    def core_reset(self):
+        """Core reset: locked, faults clear, CFG at its reset value. The bank then settles, and
+        the bridge answers every transfer with ERROR until it sees the core alive."""
+        self.unlocked = False
+        self.watchdog = 0
+        self.cfg = CFG_RESET
+        self.cfg_fault = False
+        self.start_refused = False
+        self.key_armed = False
+        self.window_low = 0
+        self.settling = True
+        self.runs = 0
+
+    def settled(self):
+        self.settling = False
+
+    @property
+    def expiry(self):
+        return self.unlocked and self.watchdog == 0
+
+    @property
+    def writable(self):
+        return self.unlocked and not self.expiry
+
+    def status(self, owner=OWNER_IDLE):
+        return (owner << 2 | self.unlocked << STATUS_UNLOCKED | self.cfg_fault << STATUS_CFG_FAULT
+                | self.start_refused << STATUS_START_REFUSED)
+
+    def _watchdog_cycle(self):
+        if self.expiry:
+            self.unlocked = False
+            self.cfg_fault = True
+        elif self.unlocked:
+            self.watchdog -= 1
+
+    def idle(self, cycles=1):
+        for _ in range(cycles):
+            self._watchdog_cycle()
+
+    def transfer(self, offset, write=False, data=0, size=2, owner=OWNER_IDLE):
+        """One AHB transfer; returns its RegisterAnswer."""
+        if size != 2 or offset & 3 or self.settling:
+            return RegisterAnswer(error=True)       # the bridge's own answer
+        kind, store, word, high = register_kind(offset, self.num_engines)
+        writable = self.writable
+        refused = write and kind in KEY_PROTECTED and not writable
+        answer = RegisterAnswer(error=False)
+
+        # the execute step: the watchdog's cycle first, as in the bank's one always block
+        self._watchdog_cycle()
+        key_armed, self.key_armed = self.key_armed, write and kind == KIND_KEY and data == KEY_FIRST
+        if kind == KIND_NONE or (write and kind in (KIND_ID, KIND_READ_ONLY, KIND_LOG)):
+            answer.error = True
+        elif not write and kind in (KIND_STORE, KIND_LOG):
+            if owner != OWNER_IDLE:
+                answer.error = True
+            elif store is not None and store != "signature":
+                value = self.stores.get((store, word), 0)
+                answer.data = value >> 32 if high else value & 0xFFFFFFFF
+        elif not write:
+            answer.data = {KIND_ID: ID_VALUE, KIND_CFG: self.cfg}.get(kind, 0)
+            if offset == REG_STATUS:
+                answer.data = self.status(owner)
+        elif kind == KIND_KEY:
+            if data == KEY_SECOND and (key_armed or writable):
+                self.unlocked = True
+                self.watchdog = WATCHDOG_CYCLES - 1
+            elif data != KEY_SECOND:
+                self.unlocked = False
+        elif refused:
+            answer.error = True
+            self.cfg_fault = True
+        elif kind == KIND_CFG:
+            self.cfg = data & 0x7FF
+        elif kind == KIND_CTRL:
+            if data & CTRL_CLEAR:
+                self.cfg_fault = False
+                self.start_refused = False
+            if data & CTRL_START:
+                self.unlocked = False
+                self.runs += owner == OWNER_IDLE
+                self.start_refused = owner != OWNER_IDLE
+        elif owner != OWNER_IDLE:
+            answer.error = True                     # a store write while the owner is busy
+        elif not high:
+            self.window_low = data
+        else:
+            self.stores[(store, word)] = data << 32 | self.window_low
+        return answer
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -225,3 +225,161 @@
     registers.finish(3, gb.LogicResult(final=7))
     assert registers.access(0xB8, write=True).error
     assert registers.value(3) == 7
+
+
+# REVISION 4: IDCODE AND THE REFUSED-WRITE FAULT
+
+def test_idcode_version_4_from_the_ties():
+    assert gb.IDCODE == 0x4047B001
+    assert gb.VERSION == 4
+    assert [gb.VERSION_TIES[bit][0] for bit in range(4)] == ["u_spare_0", "u_spare_1", "u_spare_2",
+                                                             "u_version_3"]
+
+
+def unlocked_interface():
+    bank = gb.RegisterInterface()
+    bank.settled()
+    assert not bank.transfer(gb.REG_KEY, True, gb.KEY_FIRST).error
+    assert not bank.transfer(gb.REG_KEY, True, gb.KEY_SECOND).error
+    assert bank.unlocked
+    return bank
+
+
+REFUSED = [(gb.REG_CFG, 0x7FF), (gb.REG_CTRL, gb.CTRL_START), (gb.REG_CTRL, gb.CTRL_CLEAR),
+           (gb.WINDOW_BOOT_LIST, 1), (gb.WINDOW_BOOT_LIST + 4, 1), (gb.WINDOW_RUN_LIST + 0x7FC, 1),
+           (gb.WINDOW_SEED + 0x400, 1), (gb.WINDOW_SEED + 0xFFC, 1)]
+
+
+@pytest.mark.parametrize("offset, data", REFUSED)
+def test_locked_write_after_reset_raises_the_fault(offset, data):
+    bank = gb.RegisterInterface()
+    bank.settled()
+    assert bank.transfer(offset, True, data).error
+    assert bank.cfg_fault and bank.status() == 1 << gb.STATUS_CFG_FAULT
+    assert bank.cfg == gb.CFG_RESET and bank.runs == 0 and bank.stores == {}
+
+
+@pytest.mark.parametrize("offset, data", REFUSED)
+def test_write_after_a_wrong_key_raises_the_fault(offset, data):
+    bank = unlocked_interface()
+    assert not bank.transfer(gb.REG_KEY, True, 0x1234_5678).error
+    assert not bank.unlocked and not bank.cfg_fault
+    assert bank.transfer(offset, True, data).error
+    assert bank.cfg_fault
+
+
+def test_key_writes_and_reads_are_never_refused():
+    bank = gb.RegisterInterface()
+    bank.settled()
+    for data in (0, gb.KEY_SECOND, gb.KEY_FIRST):
+        assert not bank.transfer(gb.REG_KEY, True, data).error
+    for offset in (gb.REG_ID, gb.REG_CFG, gb.REG_STATUS, gb.REG_CTRL, gb.WINDOW_BOOT_LIST,
+                   gb.WINDOW_LOG):
+        assert not bank.transfer(offset).error
+    assert not bank.cfg_fault
+
+
+@pytest.mark.parametrize("offset", [gb.REG_ID, gb.REG_STATUS, gb.REG_RESULT, 0x002C, 0x0040,
+                                    0x0080, 0x00A0, 0x00BC, gb.WINDOW_LOG + 0x408,
+                                    0x0018, 0x0030, 0x0040 + 4 * gb.NUM_ENGINES, 0x00C0, 0x0400,
+                                    0x3800, 0xFFFC])
+@pytest.mark.parametrize("locked", [True, False])
+def test_read_only_and_unmapped_writes_raise_nothing(offset, locked):
+    bank = gb.RegisterInterface() if locked else unlocked_interface()
+    bank.settled()
+    assert bank.transfer(offset, True, 0xFFFF_FFFF).error
+    assert not bank.cfg_fault
+
+
+@pytest.mark.parametrize("size, offset", [(1, gb.REG_CFG), (0, gb.REG_CTRL), (2, gb.REG_CFG + 2),
+                                          (3, gb.WINDOW_SEED)])
+def test_bridge_answers_raise_nothing(size, offset):
+    bank = gb.RegisterInterface()
+    bank.settled()
+    assert bank.transfer(offset, True, 0x1FF, size=size).error
+    assert not bank.cfg_fault and bank.cfg == gb.CFG_RESET
+
+
+def test_core_settling_then_the_first_executed_write():
+    bank = unlocked_interface()
+    bank.core_reset()
+    assert bank.transfer(gb.REG_CFG, True, 0x1FF).error      # answered by the bridge
+    assert not bank.cfg_fault
+    bank.settled()
+    assert bank.transfer(gb.REG_CFG, True, 0x1FF).error      # the first the bank executes
+    assert bank.cfg_fault and bank.cfg == gb.CFG_RESET
+
+
+def test_core_reset_clears_the_fault():
+    bank = gb.RegisterInterface()
+    bank.settled()
+    bank.transfer(gb.REG_CTRL, True, gb.CTRL_START)
+    assert bank.cfg_fault
+    bank.core_reset()
+    bank.settled()
+    assert not bank.cfg_fault and bank.status() == 0
+
+
+def test_store_write_with_the_owner_busy():
+    bank = gb.RegisterInterface()
+    bank.settled()
+    assert bank.transfer(gb.WINDOW_RUN_LIST, True, 5, owner=gb.OWNER_SEQ).error
+    assert bank.cfg_fault                                     # the key check comes first
+    bank = unlocked_interface()
+    for offset in (gb.WINDOW_RUN_LIST, gb.WINDOW_RUN_LIST + 4, gb.WINDOW_SEED + 8):
+        assert bank.transfer(offset, True, 5, owner=gb.OWNER_SEQ).error
+    assert not bank.cfg_fault and bank.stores == {}
+
+
+def test_start_locks_and_the_next_store_write_raises_the_fault():
+    bank = unlocked_interface()
+    assert not bank.transfer(gb.REG_CTRL, True, gb.CTRL_START).error
+    assert bank.runs == 1 and not bank.unlocked
+    assert bank.transfer(gb.WINDOW_RUN_LIST + 4, True, 1, owner=gb.OWNER_SEQ).error
+    assert bank.cfg_fault
+
+
+def test_clear_faults_after_the_fault():
+    bank = gb.RegisterInterface()
+    bank.settled()
+    bank.transfer(gb.REG_CFG, True, 0x1FF)
+    assert bank.transfer(gb.REG_STATUS).data == 1 << gb.STATUS_CFG_FAULT
+    bank.transfer(gb.REG_KEY, True, gb.KEY_FIRST)
+    bank.transfer(gb.REG_KEY, True, gb.KEY_SECOND)
+    assert bank.cfg_fault
+    assert not bank.transfer(gb.REG_CTRL, True, gb.CTRL_CLEAR).error
+    assert not bank.cfg_fault and bank.unlocked
+    assert bank.transfer(gb.REG_STATUS).data == 1 << gb.STATUS_UNLOCKED
+
+
+def test_unlocked_writes_raise_nothing():
+    bank = unlocked_interface()
+    assert not bank.transfer(gb.REG_CFG, True, 0xFFFF_FFFF).error and bank.cfg == 0x7FF
+    assert not bank.transfer(gb.WINDOW_SEED + 0x408, True, 0x1111).error
+    assert not bank.transfer(gb.WINDOW_SEED + 0x40C, True, 0x2222).error
+    assert bank.transfer(gb.WINDOW_SEED + 0x408).data == 0x1111
+    assert bank.transfer(gb.WINDOW_SEED + 0x40C).data == 0x2222
+    assert not bank.cfg_fault
+
+
+def test_watchdog_expiry_and_a_write_in_its_cycle():
+    bank = unlocked_interface()
+    bank.idle(gb.WATCHDOG_CYCLES - 1)
+    assert bank.unlocked and bank.expiry and not bank.cfg_fault
+    assert bank.transfer(gb.REG_CFG, True, 0x1FF).error      # refused in the expiry cycle
+    assert bank.cfg_fault and not bank.unlocked and bank.cfg == gb.CFG_RESET
+    idle = unlocked_interface()
+    idle.idle(gb.WATCHDOG_CYCLES - 1)
+    assert not idle.cfg_fault
+    idle.idle()
+    assert idle.cfg_fault and not idle.unlocked             # the expiry alone: the same state
+    assert vars(idle) == vars(bank) | {"key_armed": False, "watchdog": 0}
+
+
+def test_write_in_the_last_writable_cycle_goes_ahead():
+    bank = unlocked_interface()
+    bank.idle(gb.WATCHDOG_CYCLES - 2)
+    assert not bank.transfer(gb.REG_CFG, True, 0x1FF).error
+    assert bank.cfg == 0x1FF and not bank.cfg_fault
+    bank.idle()
+    assert bank.cfg_fault and not bank.unlocked
