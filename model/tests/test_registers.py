# Register file behaviour

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from bevel import registers as r  # noqa: E402


def address(stream, offset):
    return r.STREAM_BASE + r.STREAM_STRIDE * stream + offset


def test_id_and_reset_values():
    bank = r.RegisterFile()
    assert bank.read(r.ID_ADDRESS) == (r.OKAY, r.ID_VALUE)
    for stream in range(8):
        for offset in range(0, 0x28, 4):
            response, value = bank.read(address(stream, offset))
            expected = r.STATUS_IDLE if offset == r.STATUS else 0
            assert (response, value) == (r.OKAY, expected), hex(offset)


def test_configuration_written_while_disabled_and_idle():
    bank = r.RegisterFile()
    assert bank.write(address(3, r.PIC_SIZE), 0xFFFF_FFFF) == r.OKAY
    assert bank.read(address(3, r.PIC_SIZE)) == (r.OKAY, 0x03FF_03FF)
    assert bank.write(address(3, r.ROW_PAGES), 0x1FF) == r.OKAY
    assert bank.read(address(3, r.ROW_PAGES)) == (r.OKAY, 0xFF)
    assert bank.write(address(3, r.DPB_BASE), 0xFFFF_FFFF) == r.OKAY
    assert bank.read(address(3, r.DPB_BASE)) == (r.OKAY, 0x0FFF_FFFF)
    assert bank.read(address(3, r.STATUS))[1] & r.STATUS_CFG_ERR == 0


@pytest.mark.parametrize("enabled, idle", [(1, False), (0, False)])
def test_configuration_write_dropped_sets_cfg_err(enabled, idle):
    bank = r.RegisterFile()
    bank.write(address(1, r.SLOT_STRIDE), 0x40)
    if enabled:
        bank.write(address(1, r.CTRL), 1)
    bank.set_idle(1, idle)
    assert bank.write(address(1, r.SLOT_STRIDE), 0x80) == r.OKAY
    assert bank.read(address(1, r.SLOT_STRIDE)) == (r.OKAY, 0x40)
    status = bank.read(address(1, r.STATUS))[1]
    assert status & r.STATUS_CFG_ERR
    assert bool(status & r.STATUS_ENABLED) == bool(enabled)
    assert bank.read(address(0, r.STATUS))[1] & r.STATUS_CFG_ERR == 0


def test_enable_clears_idle_and_disable_waits_for_the_pipe():
    bank = r.RegisterFile()
    bank.write(address(2, r.CTRL), 1)
    assert bank.read(address(2, r.STATUS))[1] == r.STATUS_ENABLED
    bank.write(address(2, r.CTRL), 0)
    assert bank.read(address(2, r.STATUS))[1] == 0
    bank.write(address(2, r.LENMAP_OFFSET), 5)
    assert bank.read(address(2, r.LENMAP_OFFSET))[1] == 0
    bank.set_idle(2, True)
    bank.write(address(2, r.STATUS), r.STATUS_CFG_ERR)
    bank.write(address(2, r.LENMAP_OFFSET), 5)
    assert bank.read(address(2, r.LENMAP_OFFSET))[1] == 5
    assert bank.read(address(2, r.STATUS))[1] == r.STATUS_IDLE


def test_status_bits_clear_on_write_one_only():
    bank = r.RegisterFile()
    bank.error(4)
    bank.write(address(4, r.CTRL), 1)
    bank.write(address(4, r.PIC_SIZE), 1)
    sticky = r.STATUS_FILL_ERR | r.STATUS_CFG_ERR
    assert bank.read(address(4, r.STATUS))[1] & sticky == sticky
    bank.write(address(4, r.STATUS), 0)
    assert bank.read(address(4, r.STATUS))[1] & sticky == sticky
    bank.write(address(4, r.STATUS), r.STATUS_FILL_ERR | r.STATUS_IDLE | r.STATUS_ENABLED)
    assert bank.read(address(4, r.STATUS))[1] & sticky == r.STATUS_CFG_ERR
    assert bank.enable(4) == 1
    bank.write(address(4, r.STATUS), r.STATUS_CFG_ERR)
    assert bank.read(address(4, r.STATUS))[1] & sticky == 0


def test_counters_count_and_wrap():
    bank = r.RegisterFile()
    for _ in range(3):
        bank.hit(5)
    bank.miss(5)
    assert bank.read(address(5, r.HIT_COUNT)) == (r.OKAY, 3)
    assert bank.read(address(5, r.MISS_COUNT)) == (r.OKAY, 1)
    bank.write(address(5, r.HIT_COUNT), 0)
    assert bank.read(address(5, r.HIT_COUNT)) == (r.OKAY, 3)
    bank.streams[5].miss_count = 0xFFFF_FFFF
    bank.miss(5)
    assert bank.read(address(5, r.MISS_COUNT)) == (r.OKAY, 0)


def test_core_reset_alone():
    bank = r.RegisterFile()
    bank.write(address(6, r.DPB_BASE), 0x1234)
    bank.write(address(6, r.CTRL), 1)
    bank.hit(6)
    bank.error(6)
    bank.assert_core_reset()

    # Accesses during the reset fail and writes are dropped
    assert bank.read(address(6, r.DPB_BASE)) == (r.ERROR, 0)
    assert bank.write(address(6, r.CTRL), 1) == r.ERROR
    assert bank.read(r.ID_ADDRESS) == (r.ERROR, 0)
    assert bank.read(0x3FC) == (r.ERROR, 0)
    bank.hit(6)
    bank.release_core_reset()

    # First access after the reset sees reset values
    assert bank.read(address(6, r.CTRL)) == (r.OKAY, 0)
    assert bank.read(address(6, r.DPB_BASE)) == (r.OKAY, 0)
    assert bank.read(address(6, r.HIT_COUNT)) == (r.OKAY, 0)
    assert bank.read(address(6, r.STATUS)) == (r.OKAY, r.STATUS_IDLE)


def test_fabric_reset_alone_keeps_every_register():
    bank = r.RegisterFile()
    bank.write(address(7, r.CHROMA_OFFSET), 0x77)
    bank.write(address(7, r.CTRL), 1)
    bank.miss(7)
    before = [bank.read(address(7, offset)) for offset in range(0, 0x28, 4)]
    bank.fabric_reset()
    after = [bank.read(address(7, offset)) for offset in range(0, 0x28, 4)]
    assert before == after


def test_sizes_and_unmapped_offsets():
    bank = r.RegisterFile()
    assert bank.read(address(0, r.CTRL), size=1) == (r.ERROR, 0)
    assert bank.write(address(0, r.CTRL), 1, size=0) == r.ERROR
    assert bank.enable(0) == 0
    for unmapped in (0x004, 0x0FC, address(0, 0x28), address(7, 0x3C), 0x300, 0xFFC):
        assert bank.read(unmapped) == (r.OKAY, 0)
        assert bank.write(unmapped, 0xFFFF_FFFF) == r.OKAY
    with pytest.raises(ValueError):
        bank.read(0x102)
