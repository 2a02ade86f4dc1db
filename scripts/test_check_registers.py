#!/usr/bin/env python3
"""check_registers.py on the real tree and on damaged copies of its RTL and documents."""
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_registers.py")
COPIED = ("rtl/core", "rtl/shell", "doc/interface.rst", "doc/pins.rst")


def run(root):
    done = subprocess.run([sys.executable, SCRIPT, f"--root={root}"], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


class CheckRegistersTest(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.root = self.scratch.name
        for path in COPIED:
            source, target = os.path.join(ROOT, path), os.path.join(self.root, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if os.path.isdir(source):
                shutil.copytree(source, target)
            else:
                shutil.copy(source, target)

    def tearDown(self):
        self.scratch.cleanup()

    def edit(self, path, old, new):
        full = os.path.join(self.root, path)
        with open(full) as handle:
            text = handle.read()
        self.assertEqual(text.count(old), 1, f"{old!r} not found exactly once in {path}")
        with open(full, "w") as handle:
            handle.write(text.replace(old, new))

    def assertFails(self, *messages):
        status, output = run(self.root)
        self.assertEqual(status, 1, output)
        for message in messages:
            self.assertIn(message, output)

    # REAL FILES
    def test_real_tree_passes(self):
        status, output = run(ROOT)
        self.assertEqual(status, 0, output)
        self.assertIn("0 mismatch(es)", output)

    def test_copy_passes(self):
        status, output = run(self.root)
        self.assertEqual(status, 0, output)

    # MISSING OR EXTRA ADDRESSES
    def test_address_removed_from_document(self):
        self.edit("doc/interface.rst",
                  "0x8034  R         link status: 0 PHY 0 link up, 1 PHY 1 link up, 31 polled\n", "")
        self.assertFails("0x8034 R in the RTL (rtl/shell/mdio_master.sv:", "but not in the document")

    def test_offset_removed_from_document(self):
        self.edit("doc/interface.rst", "0x00C   R         late codewords\n", "")
        self.assertFails("0x200C R in the RTL", "0x500C R in the RTL")

    def test_extra_address_in_rtl(self):
        self.edit("rtl/shell/lvds_link.sv", "          12'h002: reg_rdata <= idles;\n",
                  "          12'h002: reg_rdata <= idles;\n          12'h003: reg_rdata <= idles;\n")
        self.edit("rtl/shell/lvds_link.sv", "request_addr == 12'h001 || request_addr == 12'h002))",
                  "request_addr == 12'h001 || request_addr == 12'h002 || request_addr == 12'h003))")
        self.assertFails("0x9003 R in the RTL (rtl/shell/lvds_link.sv:", "but not in the document")

    def test_extra_control_register_in_rtl(self):
        path = "rtl/shell/reset_controller.sv"
        added = "      12'h006: value = rx0_losses;"
        self.edit(path, "      12'h005: value = rx1_losses;\n", f"      12'h005: value = rx1_losses;\n{added}\n")
        with open(os.path.join(self.root, path)) as handle:
            line = handle.read().splitlines().index(added) + 1
        self.assertFails(f"0x0006 R in the RTL ({path}:{line})")

    def test_link_decode_inconsistent(self):
        self.edit("rtl/shell/lvds_link.sv", "          12'h002: reg_rdata <= idles;\n",
                  "          12'h002: reg_rdata <= idles;\n          12'h003: reg_rdata <= idles;\n")
        self.assertFails("refused writes and writable registers disagree")

    def test_extra_queue_register_in_rtl(self):
        self.edit("rtl/core/flow_queue.sv", "  localparam logic [11:0] ADDRESS_RESUME      = 12'h006;\n",
                  "  localparam logic [11:0] ADDRESS_RESUME      = 12'h006;\n"
                  "  localparam logic [11:0] ADDRESS_SPARE       = 12'h007;\n")
        self.edit("rtl/core/flow_queue.sv", "              ADDRESS_RESUME:      reg_rdata <= 32'(resume);\n",
                  "              ADDRESS_RESUME:      reg_rdata <= 32'(resume);\n"
                  "              ADDRESS_SPARE:       reg_rdata <= 32'(resume);\n")
        self.assertFails("0x1007 R in the RTL")

    def test_address_only_in_document(self):
        self.edit("doc/interface.rst", "0x003   R         TRACE_READ commands taken",
                  "0x004   R         spare\n0x003   R         TRACE_READ commands taken")
        self.assertFails("0xA004 R in the document", "but not in the RTL")

    def test_access_differs(self):
        self.edit("doc/interface.rst", "0x8032  RW        PHY resets", "0x8032  R         PHY resets")
        self.assertFails("0x8032 is RW in the RTL", "and R in the document")

    def test_write_enable_removed_in_rtl(self):
        self.edit("rtl/shell/reset_controller.sv",
                  "        value    = {25'd0, reset_bits[5], usb_armed || usb_pulse, reset_bits[4:0]};\n"
                  "        writable = 1'b1;\n",
                  "        value    = {25'd0, reset_bits[5], usb_armed || usb_pulse, reset_bits[4:0]};\n")
        self.assertFails("0x0001 is R in the RTL")

    # UNPARSABLE INPUT
    def test_unparsable_access(self):
        self.edit("doc/interface.rst", "0xB002  R         write pointer", "0xB002  RO        write pointer")
        self.assertFails("unparsed register line: 0xB002 RO")

    def test_unparsable_address(self):
        self.edit("doc/interface.rst", "0x1100-0x113F RW", "0x1100+       RW")
        self.assertFails("unparsed register line: 0x1100+")

    def test_text_across_columns(self):
        self.edit("doc/interface.rst", "0x0004  R         rx0 clock losses", "0x0004  R  rx0 clock losses")
        self.assertFails("text across table columns")

    def test_missing_included_file(self):
        os.unlink(os.path.join(self.root, "doc/pins.rst"))
        self.assertFails("doc/pins.rst: cannot read")

    def test_missing_register_section(self):
        self.edit("doc/interface.rst", "Registers\n---------\n", "Register map\n------------\n")
        self.assertFails("no single Registers section")

    def test_missing_rtl_file(self):
        os.unlink(os.path.join(self.root, "rtl/shell/mdio_master.sv"))
        self.assertFails("rtl/shell/mdio_master.sv: cannot read")

    def test_unknown_case_label(self):
        self.edit("rtl/shell/reset_controller.sv", "      12'h005: value = rx1_losses;",
                  "      SPARE: value = rx1_losses;")
        self.assertFails("unknown case label SPARE")

    def test_target_decode_changed(self):
        self.edit("rtl/shell/top.sv", "      4'hB:                      selected = 3'(TRACE);",
                  "      4'hB, 4'hC:                selected = 3'(TRACE);")
        self.assertFails("register target decode is not the one this script knows")

    # PORTS
    def test_extra_port_in_rtl(self):
        self.edit("rtl/shell/top.sv", "  output logic [3:0]  led\n", "  output logic [3:0]  led,\n"
                  "  output logic        spare_n\n")
        self.assertFails("port spare_n (out) in rtl/shell/top.sv but not in the pin table")

    def test_port_direction_differs(self):
        self.edit("rtl/shell/top.sv", "  input  logic        flash_miso,", "  inout  wire         flash_miso,")
        self.assertFails("port flash_miso is inout in rtl/shell/top.sv and in in the pin table")

    def test_bus_narrowed_in_rtl(self):
        self.edit("rtl/shell/top.sv", "  output logic [5:0]  lvds_data,", "  output logic [4:0]  lvds_data,")
        self.assertFails("port lvds_data[5] in the pin table", "pair lvds_data[5]")


if __name__ == "__main__":
    unittest.main()
