import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ltm_model as model  # noqa: E402

SOF = 1 << model.SOF_BIT
EOL = 1 << model.EOL_BIT


def grey(level):
    return model.join_rgb(level, level, level)


def frame_words(width, height, shade):
    words = []
    for y in range(height):
        for x in range(width):
            word = shade(x, y)
            if x == 0 and y == 0:
                word |= SOF
            if x == width - 1:
                word |= EOL
            words.append(word)
    return words


def block_with_size(width, height):
    block = model.Block()
    assert not block.apb_write(model.REG_FRAME_SIZE, width | (height << 16))
    assert not block.apb_write(model.REG_CTRL, 1)
    return block


class Arithmetic(unittest.TestCase):
    def test_luma(self):
        self.assertEqual(model.luma(4095, 4095, 4095), 16380)
        self.assertEqual(model.luma(100, 200, 50), 612)
        self.assertEqual(model.luma(1, 0, 0), 1)
        self.assertEqual(model.luma(0, 0, 0), 0)

    def test_log(self):
        self.assertEqual(model.log_code(0), 0)
        self.assertEqual(model.log_code(1), 0)
        self.assertEqual(model.log_code(2), 16)
        self.assertEqual(model.log_code(3), 24)
        self.assertEqual(model.log_code(612), 147)
        self.assertEqual(model.log_code(16380), 223)

    def test_log_ratio(self):
        self.assertEqual(model.log_ratio(612, 3), 30)
        self.assertEqual(model.log_ratio(3, 612), 30)
        self.assertEqual(model.log_ratio(0, 16380), 55)

    def test_weight(self):
        default = model.Tables().weights()
        self.assertEqual(model.edge_weight(0, default), 60)
        self.assertEqual(model.edge_weight(5, default), 45)
        self.assertEqual(model.edge_weight(30, default), 0)
        raised = ((4, 50),) + tuple((10 + k, 20) for k in range(23))
        self.assertEqual(model.edge_weight(2, raised), 50)
        unsorted = tuple((3 * k, 40) for k in range(20)) + ((1, 7), (200, 1), (201, 2), (255, 3))
        self.assertEqual(model.edge_weight(0, unsorted), 40)
        self.assertEqual(model.edge_weight(1, unsorted), 7)
        self.assertEqual(model.edge_weight(55, unsorted), 7)

    def test_cell_mean(self):
        self.assertEqual(model.cell_mean(256 * 612, 256), 612)
        self.assertEqual(model.cell_mean(1000, 128), 8)
        self.assertEqual(model.cell_mean(95, 64), 1)
        self.assertEqual(model.cell_mean(96, 64), 2)

    def test_cell_extent(self):
        self.assertEqual(model.grid_size(40, 24), (3, 2))
        self.assertEqual(model.grid_size(1920, 1080), (120, 68))
        self.assertEqual([model.cell_extent(i, 40) for i in range(3)], [16, 16, 8])
        self.assertEqual([model.cell_extent(j, 1080) for j in (0, 66, 67)], [16, 16, 8])

    def test_recurrence(self):
        self.assertEqual(model.recurrence(45, 1000, 200), 763)
        self.assertEqual(model.recurrence(0, 1000, 200), 200)
        self.assertEqual(model.recurrence(32, 100, 300), 200)
        self.assertEqual(model.recurrence(63, 16380, 16380), 16380)

    def test_axis_position(self):
        self.assertEqual(model.axis_position(0, 4), (0, 1, 0))
        self.assertEqual(model.axis_position(7, 4), (0, 1, 0))
        self.assertEqual(model.axis_position(8, 4), (0, 1, 0))
        self.assertEqual(model.axis_position(30, 4), (1, 2, 6))
        self.assertEqual(model.axis_position(55, 4), (2, 3, 15))
        self.assertEqual(model.axis_position(56, 4), (3, 3, 0))
        self.assertEqual(model.axis_position(63, 4), (3, 3, 0))
        self.assertEqual(model.axis_position(5, 1), (0, 0, 0))

    def test_illumination(self):
        values = [[0] * 4 for _ in range(3)]
        values[0][1], values[0][2] = 1000, 2000
        values[1][1], values[1][2] = 3000, 500
        self.assertEqual(model.illumination(values, 30, 12, 4, 3), 1547)
        self.assertEqual(model.illumination(values, 24, 8, 4, 3), 1000)

    def test_reflectance(self):
        self.assertEqual(model.reflectance(612, 700), 55)
        self.assertEqual(model.reflectance(8000, 31), 16383)
        self.assertEqual(model.reflectance(100, 0), 6400)
        self.assertEqual(model.reflectance(0, 0), 0)

    def test_piecewise_gain(self):
        segments = ((0, 64, 0), (512, 100, -300), (2000, 16000, 8191))
        self.assertEqual(model.piecewise_gain(100, segments), 64)
        self.assertEqual(model.piecewise_gain(700, segments), 44)
        self.assertEqual(model.piecewise_gain(1000, segments), 0)
        self.assertEqual(model.piecewise_gain(2100, segments), 16383)
        raised = ((40, 90, 500), (100, 70, 0))
        self.assertEqual(model.piecewise_gain(10, raised), 90)
        self.assertEqual(model.piecewise_gain(41, raised), 90)
        self.assertEqual(model.piecewise_gain(43, raised), 91)

    def test_gain_and_scale(self):
        self.assertEqual(model.total_gain(96, 80, True), 120)
        self.assertEqual(model.total_gain(96, 80, False), 64)
        self.assertEqual(model.total_gain(16383, 16383, True), 16383)
        self.assertEqual(model.scale_component(3000, 120), 4095)
        self.assertEqual(model.scale_component(1000, 120), 1875)
        self.assertEqual(model.scale_component(1234, 64), 1234)

    def test_slope_field(self):
        self.assertEqual(model.signed14(0x3FFF), -1)
        self.assertEqual(model.signed14(0x2000), -8192)
        self.assertEqual(model.signed14(0x1FFF), 8191)

    def test_bank_address(self):
        self.assertEqual(model.bank_address(0, 0), (0, 0))
        self.assertEqual(model.bank_address(5, 7), (5, 33))
        self.assertEqual(model.bank_address(67, 59), (7, 509))


class Refresh(unittest.TestCase):
    def test_two_by_two(self):
        grid = model.Grid()
        grid.value[0][:2] = [100, 300]
        grid.value[1][:2] = [200, 50]
        grid.wh[0][1], grid.wh[1][1] = 32, 16
        grid.wv[1][0], grid.wv[1][1] = 48, 8
        grid.refresh(2, 2)
        self.assertEqual(grid.value[0][:2], [155, 188])
        self.assertEqual(grid.value[1][:2], [156, 102])

    def test_three_by_one(self):
        grid = model.Grid()
        grid.write_row(0, [(64, 0, 0), (640, 40, 0), (6400, 20, 0)])
        grid.value[0][3] = 0
        grid.value[1][0] = 777
        grid.refresh(3, 1)
        self.assertEqual(grid.value[0][:4], [1021, 1595, 4488, 0])
        self.assertEqual(grid.value[1][0], 777)

    def test_padding_and_word_layout(self):
        grid = model.Grid()
        grid.value[0][3], grid.wh[0][3] = 999, 5
        grid.write_row(0, [(10, 0, 0), (20, 1, 2), (30, 3, 4)])
        self.assertEqual(grid.word(0, 0), 10 | ((20 | (1 << 14) | (2 << 20)) << 32))
        self.assertEqual(grid.word(0, 1), 30 | (3 << 14) | (4 << 20))
        grid.refresh(3, 1)
        self.assertEqual(grid.word(0, 1) >> 32, 0)


class Frames(unittest.TestCase):
    # cells of 24 x 24: greys 153, 1, 1000 and 0 give means 612, 4, 4000 and 0
    LEVELS = ((153, 1), (1000, 0))
    WEIGHTS = [k | ((63 - 2 * k) << 8) for k in range(24)]

    def build(self, block):
        for k, value in enumerate(self.WEIGHTS):
            block.apb_write(model.REG_WEIGHT + 4 * k, value)
        block.apb_write(model.REG_CTRL, 1)
        for word in frame_words(24, 24, lambda x, y: grey(self.LEVELS[y // 16][x // 16])):
            block.accept(word)

    def test_build_and_refresh(self):
        block = block_with_size(24, 24)
        self.build(block)
        grid = block.grid
        self.assertEqual(block.frames[0].builder.finished[0][1], [(612, 0, 0), (4, 17, 0)])
        self.assertEqual(block.frames[0].builder.finished[1][1], [(4000, 0, 41), (0, 17, 47)])
        self.assertEqual(grid.value[0][:2], [1122, 341])
        self.assertEqual(grid.value[1][:2], [1474, 404])
        self.assertTrue(block.grid_valid)
        self.assertEqual(block.output[0], grey(153) | SOF)

    def test_scaled_pixels(self):
        block = block_with_size(24, 24)
        self.build(block)
        block.apb_write(model.REG_DETAIL, 0 | (0 << 16))
        block.apb_write(model.REG_DETAIL + 4, 2048)
        for k in range(1, 8):
            block.apb_write(model.REG_DETAIL + 8 * k, 16383)
        block.apb_write(model.REG_CTRL, 1)
        start = len(block.output)
        for word in frame_words(24, 24, lambda x, y: grey(153)):
            block.accept(word)
        self.assertEqual(block.output[start], grey(163) | SOF)
        self.assertEqual(block.output[start + 20 * 24 + 20], grey(292))

    def test_bist_and_interrupt(self):
        block = block_with_size(8, 8)
        for word in frame_words(8, 8, lambda x, y: grey(900)):
            block.accept(word)
        self.assertTrue(block.grid_valid)
        self.assertFalse(block.irq())
        block.apb_write(model.REG_IRQ_ENABLE, model.REFRESH_DONE)
        self.assertTrue(block.irq())
        block.apb_write(model.REG_IRQ_STATUS, model.REFRESH_DONE)
        self.assertFalse(block.irq())
        block.bist()
        self.assertFalse(block.grid_valid)
        self.assertEqual(block.grid.value[0][0], 0)

    def test_clear_after_reset(self):
        block = model.Block()
        self.assertFalse(block.grid_valid)
        self.assertTrue(all(block.grid.word(r, c) == 0 for r in range(68) for c in range(60)))

    def test_early_end_holds_the_sof_pixel(self):
        block = block_with_size(16, 16)
        first = frame_words(16, 16, lambda x, y: grey(100))
        second = frame_words(16, 16, lambda x, y: grey(200))
        for word in first[:40] + second[:3]:
            block.accept(word)
        self.assertEqual(block.irq_status, model.EARLY_END | model.REFRESH_DONE)
        self.assertEqual(block.frames[0].end, "early")
        self.assertEqual(len(block.output), 43)
        self.assertEqual(block.output[40], grey(200) | SOF)
        self.assertFalse(block.grid_valid)
        self.assertFalse(block.frames[1].valid)
        self.assertTrue(all(block.grid.value[0][i] == 0 for i in range(120)))

    def test_cut_row_keeps_its_content(self):
        block = block_with_size(16, 32)
        for word in frame_words(16, 32, lambda x, y: grey(100 if y < 16 else 300)):
            block.accept(word)
        before = [block.grid.value[j][0] for j in range(2)]
        for word in frame_words(16, 32, lambda x, y: grey(50))[:16 * 20] + [SOF]:
            block.accept(word)
        self.assertTrue(block.grid_valid)
        expected = model.Grid()
        expected.value[1][0] = before[1]
        expected.wv[1][0] = block.grid.wv[1][0]
        expected.value[0][0] = 200
        expected.refresh(1, 2)
        self.assertEqual([block.grid.value[j][0] for j in range(2)],
                         [expected.value[0][0], expected.value[1][0]])

    def test_no_sof_and_extra_lines(self):
        block = block_with_size(8, 8)
        block.accept(grey(5))
        block.accept(grey(6) | EOL)
        self.assertEqual(block.irq_status, model.NO_SOF)
        self.assertEqual(block.output, [])
        for word in frame_words(8, 9, lambda x, y: grey(x)):
            block.accept(word)
        self.assertEqual(len(block.output), 64)
        self.assertEqual(block.irq_status, model.NO_SOF | model.REFRESH_DONE)

    def test_line_markers(self):
        block = block_with_size(8, 8)
        words = frame_words(8, 8, lambda x, y: grey(x))
        words[3] |= EOL
        words[15] &= ~EOL
        for word in words:
            block.accept(word)
        self.assertEqual(block.irq_status, model.SHORT_LINE | model.LONG_LINE | model.REFRESH_DONE)
        self.assertEqual(block.output[3] & EOL, 0)
        self.assertEqual(block.output[15] & EOL, EOL)

    def test_commit_timing(self):
        block = block_with_size(8, 8)
        words = frame_words(8, 8, lambda x, y: grey(x))
        for word in words:
            block.accept(word)
        self.assertTrue(block.grid_valid)
        block.apb_write(model.REG_GAMMA, 0 | (128 << 16))
        block.accept(words[0])
        block.apb_write(model.REG_CTRL, 1)
        self.assertTrue(block.commit_pending)
        for word in words[1:]:
            block.accept(word)
        self.assertFalse(block.commit_pending)
        self.assertEqual(block.frames[1].gamma[0][1], 64)
        block.apb_write(model.REG_CTRL, 1)
        for word in words:
            block.accept(word)
        self.assertTrue(block.grid_valid)
        self.assertEqual(block.frames[2].gamma[0][1], 128)
        block.apb_write(model.REG_FRAME_SIZE, 16 | (8 << 16))
        block.apb_write(model.REG_CTRL, 1)
        self.assertFalse(block.grid_valid)

    def test_registers(self):
        block = model.Block()
        self.assertEqual(block.apb_read(model.REG_ID), (0x4C544D01, False))
        self.assertEqual(block.apb_read(model.REG_ACTIVE_SIZE), (1920 | (1080 << 16), False))
        self.assertEqual(block.apb_read(model.REG_WEIGHT + 4 * 23), (23, False))
        self.assertEqual(block.apb_read(model.REG_WEIGHT + 4 * 2), (2 | (54 << 8), False))
        self.assertEqual(block.apb_read(model.REG_GAMMA + 8 * 15), (15360 | (64 << 16), False))
        self.assertEqual(block.apb_read(model.REG_DETAIL + 8 * 7), (14336 | (64 << 16), False))
        self.assertTrue(block.apb_read(0x024)[1])
        self.assertTrue(block.apb_read(0x102)[1])
        self.assertTrue(block.apb_read(model.REG_WEIGHT + 4 * 24)[1])
        self.assertTrue(block.apb_write(model.REG_STATUS, 0))
        self.assertTrue(block.apb_write(model.REG_FRAME_SIZE, 1928 | (1080 << 16)))
        self.assertTrue(block.apb_write(model.REG_FRAME_SIZE, 1920 | (1084 << 16)))
        self.assertFalse(block.apb_write(model.REG_GAMMA + 4, 0xFFFFFFFF))
        self.assertEqual(block.apb_read(model.REG_GAMMA + 4), (0x3FFF, False))
        self.assertFalse(block.apb_write(model.REG_GAMMA, 0xFFFFFFFF))
        self.assertEqual(block.apb_read(model.REG_GAMMA), (0x3FFF3FFF, False))
        self.assertEqual(block.apb_read(model.REG_CTRL), (0, False))


class Replay(unittest.TestCase):
    def bench(self, timeout):
        bench = model.Bench(frame_words(8, 8, lambda x, y: grey(x)))
        bench.step((model.OP_WRITE, model.REG_FRAME_SIZE, 8 | (8 << 16), 0))
        bench.step((model.OP_WRITE, model.REG_FRAME_TIMEOUT, timeout, 0))
        bench.step((model.OP_WRITE, model.REG_CTRL, 1, 0))
        bench.step((model.OP_WAIT_IDLE, 100, 0, 0))
        bench.step((model.OP_SEND, 20, 0, 0))
        return bench

    def test_time_out(self):
        bench = self.bench(300)
        bench.step((model.OP_IDLE, 1000, 0, 0))
        self.assertEqual(bench.block.frames[0].end, "timeout")
        self.assertTrue(bench.block.irq_status & model.FRAME_TIMEOUT)

    def test_time_out_settles_after_it_fires(self):
        bench = self.bench(300)
        bench.step((model.OP_IDLE, 320, 0, 0))
        with self.assertRaises(model.CaseError):
            bench.step((model.OP_READ, model.REG_IRQ_STATUS, 0x102, 0x2))
        bench = self.bench(300)
        bench.step((model.OP_IDLE, 400, 0, 0))
        bench.step((model.OP_READ, model.REG_IRQ_STATUS, 0x102, 0x2))

    def test_time_out_not_reached(self):
        bench = self.bench(300)
        bench.step((model.OP_IDLE, 100, 0, 0))
        self.assertIsNone(bench.block.frames[0].end)

    def test_time_out_straddled(self):
        bench = self.bench(300)
        with self.assertRaises(model.CaseError):
            bench.step((model.OP_IDLE, 290, 0, 0))

    def test_wait_idle_in_a_frame(self):
        with self.assertRaises(model.CaseError):
            self.bench(0).step((model.OP_WAIT_IDLE, 100, 0, 0))

    def test_unsettled_interrupt(self):
        bench = self.bench(0)
        bench.step((model.OP_SEND, 44, 0, 0))
        with self.assertRaises(model.CaseError):
            bench.step((model.OP_READ, model.REG_IRQ_STATUS, 0x100, 0x100))
        bench.step((model.OP_WAIT_IDLE, 100, 0, 0))
        bench.step((model.OP_WAIT, 64, 0, 0))
        bench.step((model.OP_READ, model.REG_IRQ_STATUS, 0x100, 0xFFFFFFFF))

    def test_table_write_after_commit(self):
        bench = self.bench(0)
        bench.step((model.OP_SEND, 44, 0, 0))
        bench.step((model.OP_WRITE, model.REG_CTRL, 1, 0))
        with self.assertRaises(model.CaseError):
            bench.step((model.OP_WRITE, model.REG_GAMMA, 0, 0))


class Cases(unittest.TestCase):
    def test_committed_cases_match_the_model(self):
        for name in ("stream", "frames", "heights", "commit", "stall", "workload"):
            with self.subTest(case=name):
                bench, ops, inputs, expected = model.replay(name)
                self.assertEqual(bench.block.output, expected)
                self.assertEqual(ops[-1][0], model.OP_END)


if __name__ == "__main__":
    unittest.main()
